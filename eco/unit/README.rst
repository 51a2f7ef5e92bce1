Counter unit bench
==================

``tb_regs_counters`` drives the register block of release 1.2 (``hsr_regs``
from the patched copy in ``build/eco``) through its AXI4-Lite port and its
event inputs, with ``clk`` at 128 MHz and ``cfg_clk`` at half the rate with
rising edges aligned. The core reset comes from a two-stage synchronizer on
``clk``, as in the register unit bench of release 1.1. The bench checks the
event counters against the counter rules of the interface description
(Registers) and prints ``PASS`` or ``FAIL: N errors`` as its last line.

Running
-------

Run it from the project root. Both targets make the patched copy first:

.. code-block:: shell

   make unit-eco         # the bench, about 10 s with the build
   make unit-eco-test    # every fault below, about a minute

``eco/unit/run.sh`` builds the bench with Verilator under
``build/eco_unit/``. With ``--fault PATCH`` it applies the patch to a scratch
copy of ``build/eco/rtl`` and passes only when the bench fails by its own
check. A build error, a missing marker line or a patch that does not apply
counts as a miss.

Cases
-----

==============================  ==============================================================
Case                            Checked
==============================  ==============================================================
70,000 FRAME_DONE events        ``FRAME_COUNT`` reads 65,535, 65,536 and 70,000, with no
                                saturation at bit 16
``FRAME_COUNT`` written         0xFFFF_FFFE wraps to 1 after three events, 0x0000_FFFF
                                reaches 0x0001_0000
Saturation and clearing         the four 16-bit counters held at 65,535 by 65,543 events, then
                                cleared one at a time while the others keep 65,535
Clear against an event          one event reaching the counter at each ``clk`` edge from four
                                before the strobe to three after it, for each 16-bit counter
``FRAME_COUNT`` against an      the same sweep with 0xFFFF_FFFF and 0x1234_5678 written
event
Writes in a core reset          each counter and ``LANE_ERRORS[3]`` written during ``rst_n``
                                (SLVERR, reads 0, no lane cleared), then once in each of the
                                eight cycles after the release
Other read-only registers       ``STATUS``, ``OFFSET`` and ``LANE_LOCK`` written, OKAY and
                                unchanged
==============================  ==============================================================

The sweep of a clear counts ``clk`` edges from a ``cfg_clk`` edge. The write
is offered at edge 3 and taken at edge 4, and ``bvalid`` rises at edge 6, so
the strobe is seen at edges 7 and 8. The bench checks that the write keeps
that timing. The expected values are:

==================  ================  ====================  ====================
Event reaches the   Cleared counter   ``FRAME_COUNT``       ``FRAME_COUNT``
counter at edge     (5 before)        written 0xFFFF_FFFF   written 0x1234_5678
==================  ================  ====================  ====================
3 to 6              0                 0xFFFF_FFFF           0x1234_5678
7 or 8 (strobe)     0                 0xFFFF_FFFF           0x1234_5678
9 to 11             1                 0x0000_0000           0x1234_5679
==================  ================  ====================  ====================

After the release of ``rst_n`` each counter takes two events as soon as the
core leaves reset. A write decided while ``STATUS.CORE_RESET`` is still set
must be answered SLVERR and leave those two counts. One decided in the first
cycle after it clears must be answered OKAY and load or clear the counter.
The bench fails unless both cases occur for every register. It reads
``CORE_RESET`` from the block's own ``core_in_reset`` net in each cycle,
because that net is the bit that ``STATUS`` returns.

Faults
------

Each patch in ``faults/`` starts with the line ``deliberate test bug`` and
applies to ``build/eco`` with ``patch -p1``.

=================================  ==========================================================  ========
Patch                              What it breaks                                              Errors
=================================  ==========================================================  ========
``counters_okay_in_core_reset``    counter writes answered OKAY during a core reset            60
``event_wins_clear``               a bad-frame event wins over the clear of                    1
                                   ``BAD_FRAME_COUNT``
``frame_count_saturates``          ``FRAME_COUNT`` stops at 65,535 as in release 1.1           7
``lane_clear_in_core_reset``       a refused ``LANE_ERRORS`` write still clears the lane       10
``load_in_core_reset``             a refused ``FRAME_COUNT`` write still loads the counter     2
=================================  ==========================================================  ========

``event_wins_clear`` fails only for an event at edge 8, the last edge of the
strobe. An event at edge 7 is counted but cleared again at edge 8.
