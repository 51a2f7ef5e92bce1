Bus stage regions at the top
============================

The north-band pipeline names its stages after the slices (``stage0`` to
``stage3``), and the plan puts one register stage above each slice. A run
held each stage's registers in an inclusive region over its slice.

The regions cost far more than they saved. Already after buffering, before
setup repair, the worst path was the core reset:

::

   u_core.u_merge.u_axis_fifo.tag[3][2]/RESET_B   required 7.34  actual 14.68  slack -7.34
   u_slice1/rst_n                                  required 4.67  actual  9.35  slack -4.69

The timing-driven placement had strung serial chains of buffers along the
core reset net (8,777 reset pins and the four slices' ``rst_n``), and repair
made them longer: -12.0 ns after setup repair. The same netlist and
floorplan without the regions gave -0.81 ns after buffering and met setup
after repair. With the RTL of the run before, the regions had already cost
1.7 ns on the same reset net at placement.

=================  ==================  =====================  ========
Regions            After buffering     After setup repair     Global route
=================  ==================  =====================  ========
one per slice      -7.34 ns            -12.02 ns              -5.67 ns
none               -0.81 ns            +0.74 ns               +0.49 ns
=================  ==================  =====================  ========

The regions were dropped. Without them the placer puts the stages
progressively east: most ``stage0`` registers lie between x = 1,500 and
2,500 um, most ``stage3`` registers between 2,500 and 3,500 um, and every
stage still meets the period. The reset fan-out stays the main risk of this
level; see the report of the placed top.
