Slice signed off
================

After the output-buffer fix of the routing stage and the capture and wake
fixes of the RTL, a whole sign-off run of ``signoff/hsr_slice.toml`` with
``--record`` passed every check, in about nine minutes with six jobs:

::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          11 of 11 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS hsr_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=======================  ===========
Figure                   Value
=======================  ===========
setup slack, slow        +0.345 ns
hold slack, fast         +0.082 ns
clock latency (mean)     1.769 ns
clock skew               0.245 ns
clock slew               65 ps
power (workload)         33.8 mW
static IR drop           0.069% (0.82 mV)
synthesized cells        13,163
=======================  ===========

The figures are recorded in ``runs/signoff.csv``. The drop is static, with
the supplies ideal at the slice's 42 TopMetal1 pin shapes of each rail, so
it leaves out the top's share. The rtl check rests 30 product register bits
on 20,000 random cycles rather than a full proof.
