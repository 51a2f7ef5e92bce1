--- a/design.json
+++ b/design.json
@@ -82,7 +82,8 @@
       "+test=registers",
       "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
       "+test=flush_edge",
-      "+test=scan_end_stall"
+      "+test=scan_end_stall",
+      "+test=counters"
     ]
   },
   "spec": "doc/specification.rst",
