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
