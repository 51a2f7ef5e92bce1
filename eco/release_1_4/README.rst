Release 1.4 patch
=================

Release 1.4 removes the reset of the register block's write data
(``u_regs.w_data``), so that a register reset in the ``cfg_clk`` cycle after
a ``FRAME_COUNT`` write leaves the written value in the counter. The
specification ("RTL freeze", "Clocks, resets and modes") gives the reason
and every reader of the write data.

The patch here applies after release 1.2's five patches in ``eco/``. It is
kept in this folder because ``make eco-sources`` takes every ``eco/*.patch``,
and release 1.2's copy must stay as it is, so that releases 1.2 and 1.3
still build and are proved from it. ``make metal-sources`` applies release
1.2's patches and then this one, in name order, to a copy of its own in
``build/eco_1_4/``.

========================  ======================================================
Patch                     Change
========================  ======================================================
06_w_data_reset.patch     ``rtl/hsr_regs.v``: ``w_data`` moves out of the
                          channel process with its asynchronous reset into a
                          ``cfg_clk`` process without reset, with the same load
                          condition
========================  ======================================================

The metal-only layout change ties the reset pins of the 32 write-data flops
high. Synthesis gives the same: in a synthesis of the patched register block
on its own, at the slow corner and without constraints, every bit of
``w_data`` became ``sg13g2_dfrbpq_1`` with ``RESET_B`` on a tie-high cell,
where release 1.2's block has ``cfg_rst_n`` there.

Unit test
---------

``unit/tb_regs_reset_load.sv`` drives the register block through its
AXI4-Lite port, with ``clk`` at 128 MHz and ``cfg_clk`` at half the rate with
rising edges aligned, and the resets through the synchronizers of the top.
It writes ``FRAME_COUNT`` and asserts ``cfg_rst_n`` in the ``cfg_clk`` cycle
after the write is executed, once near each ``clk`` edge of that cycle. After
16 ``cfg_clk`` cycles of reset it reads the counter and expects the written
value. The bench also checks that the response is lost and that a write after
the resets still loads the counter. It prints ``PASS`` or ``FAIL: N errors``
as its last line.

Edges are counted from a ``cfg_clk`` edge, as in the counter unit bench
(``eco/unit``). The write is taken at edge 4 and executed at edge 6, and the
load acts at edges 7 and 8. The reset falls at these points:

=====  =====================  ================  =====================
Point  Reset falls            Release 1.4       Releases 1.2 and 1.3
=====  =====================  ================  =====================
0      0.1 ns after edge 6    written value     0
1      0.1 ns before edge 7   written value     0
2      0.1 ns after edge 7    written value     0
3      0.1 ns before edge 8   written value     0
=====  =====================  ================  =====================

The values for releases 1.2 and 1.3 are those of the simulation, which
clears the write data at once. The hardware can give any mix of the written
bits and 0 there.

Run it from the project root:

.. code-block:: shell

   make unit-metal        # on the release 1.4 copy, must pass
   make unit-metal-test   # on release 1.2's copy, must fail

``unit/run.sh COPY`` runs the bench in the simulator on the register block of
a patched copy, under ``build/metal_unit/``, and takes the simulator command
from make. It fails when the copy or the command is missing, when the run
times out after 600 s, and when the log has no ``PASS`` or ``FAIL`` line.
``unit-metal-test`` passes only when the bench ends with ``FAIL: 4 errors``
and each error is a ``FRAME_COUNT`` read after the reset. On the release 1.4
copy that target fails, since the bench passes there.

Write data after reset
----------------------

Because ``w_data`` has no reset, it is unknown from power-up until the port
takes the first write, and no control output may depend on it before then.
Two four-state checks cover this, one on the register block and one on the
routed top. Every flop starts at X in both, and no register initialisation
option is given to the simulator.

``unit/tb_regs_wdata_unknown.sv`` drives the register block as the
reset-load bench does, with one addition: a column-table responder that
acknowledges a request one ``clk`` cycle later. It checks at every falling
``clk`` edge, in these phases:

=====================  =============================================================  ==========
Phase                  Traffic                                                        ``w_data``
=====================  =============================================================  ==========
In reset               last 8 of the 16 ``cfg_clk`` cycles of a reset of both         all X
After reset, idle      200 ``clk`` cycles, no access                                  all X
After reset, reads     every register from 0x000 to 0x05C, one column-table word      all X
After the write        ``IRQ_ENABLE`` written with 0xA5C35A55, then 60 cycles         0xA5C35A55
Through ``cfg_rst_n``  ``cfg_rst_n`` alone for 16 ``cfg_clk`` cycles, then 60 cycles  0xA5C35A55
=====================  =============================================================  ==========

In every phase these outputs must be known: the AXI4-Lite ready, valid and
response signals, ``irq``, ``ctrl_enable``, ``ctrl_train``, ``cmd_flush``,
``lane_clear`` and ``tbl_req``, with ``rdata`` while ``rvalid`` is high and
``tbl_write`` and ``tbl_addr`` while ``tbl_req`` is high. A phase gives at
most one error for the write data and one for the control outputs, however
many points miss.

A plain register read does not touch ``w_data``. A column-table read copies
it into ``tbl_wdata`` with ``tbl_write`` low, as the specification ("Clocks,
resets and modes") describes, so ``tbl_wdata`` is unknown after a table read
that comes before the first write. The bench checks that ``tbl_wdata``
equals ``w_data`` and that ``tbl_write`` is low at that point, and does not
require ``tbl_wdata`` to be known.

The routed-top check is described in *Four-state reset check*, section
*Write data until the first write*. Run all four targets from the project
root:

.. code-block:: shell

   make unit-metal-x        # release 1.4 copy, must pass
   make unit-metal-x-test   # release 1.2's copy, must fail
   make xcheck-wdata        # release 1.4's routed top, must pass
   make xcheck-wdata-test   # release 1.3's routed top, must fail

``unit/run_wdata.sh`` runs the bench as ``unit/run.sh`` runs the reset-load
bench, under ``build/metal_unit_x/``. ``unit-metal-x-test`` passes only when
the bench ends with ``FAIL: 4 errors``, every error is on ``w_data``, and one
of them is ``w_data known after reset``. Release 1.2's copy clears
``w_data`` in reset and again on ``cfg_rst_n``, which gives one error in each
phase but the one after the write.
