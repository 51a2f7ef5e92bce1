Four-state check of the routed netlists
=======================================

The column-table handshake in ``hsr_regs`` is cleared by a synchronous
clear, ``table_clear`` (``rtl/hsr_regs.v``, line 339). Since commit
``3f7e8a4`` the clear skips a handshake that waits to replay a cut write,
so that a replay answered OKAY survives a register reset. The clear
therefore depends on ``table_state`` and ``table_replaying``, the registers
it should clear. At power-up nothing defines them, so a reset of both
resets does not define them either. This is a design fault, because
registers without a defined reset reach control, both in the request to the
core and in the AXI4-Lite write path. It is not the pessimism of a cell
model. The RTL
passes only because an ``if`` on an unknown condition takes its else branch
in RTL simulation.

The fix below went into the RTL at commit ``80511a2``, the one change after
the freeze, and the routed top passes the check with it (section "After
the fix").

Stall on the routed netlists
----------------------------

The ``workload`` run of the testbench was repeated on the routed netlists
as the idle power measurement runs it, but in four states from all X. The
top was ``build/hsr_top/final.v`` (MD5 ``e99074098cb5bfff3448577d9aa53507``)
and the slice ``build/hsr_slice/final.v`` (MD5
``377aadc411b19dfe4c2fb1866959000f``). The first column-table write was
never answered, and every later one timed out::

   [     0.630 us] writing column table 0
   [    31.925 us] ERROR AXI transaction (write 0x800 1, read 0x000 0) did not finish
   [    63.220 us] ERROR AXI transaction (write 0x804 1, read 0x000 0) did not finish

Trace
-----

The nets of the top were dumped for the first 3 us and each unknown was
followed to its driver in the netlist. Both resets were low from 158.6 to
408.6 ns.

===========  ==================================================  ====================================================
Time (ns)    Net                                                 Cell and what happens
===========  ==================================================  ====================================================
0 onwards    ``\u_regs.table_state[1:0]``,                       ``sg13g2_sdfrbpq_1`` with ``RESET_B`` held high,
             ``\u_regs.table_replaying``, ``\u_regs.tbl_req``    unknown from the start and never cleared
0 onwards    ``_08376_`` (``table_idle``)                        ``sg13g2_nor2_1 _37641_`` of the two state bits, X
158.6-408.6  ``net4463`` (``table_clear``)                       ``rebuffer4463`` from ``sg13g2_nand2_1 _37644_`` and
                                                                 ``sg13g2_o21ai_1 _37643_`` (``table_replaying``,
                                                                 ``~table_idle``), X through the whole reset
433.6        ``\u_core.u_sequencer.broadcast_gate_enable``       X, because it contains ``table_busy``, which
                                                                 contains ``tbl_req``
441.4 on     ``_00519_``                                         ``sg13g2_slgcp_1 \u_core.u_broadcast_gate.u_cell``,
                                                                 the broadcast clock, X in every ``clk`` high phase
441.4        ``\u_core.u_broadcast.tbl_ack``                     X after the first unknown clock edge
660.1        ``\u_regs.aw_held``, ``\u_regs.w_held``             1, the write to 0x800 is taken
675.7        ``\u_regs.write_wait``                              X, from ``sg13g2_o21ai_1 _58847_``,
                                                                 ``sg13g2_or2_1 _37646_`` and
                                                                 ``sg13g2_nand3_1 _37645_`` on ``_08376_``
691.4        ``s_axil_awready``, ``wready``, ``bvalid``          X from here on
===========  ==================================================  ====================================================

The first unknown that holds the write back is therefore ``table_idle``,
and its source is the pair of state registers. The X on the clock gate is a
second path from the same registers into the core.

==============================  ===============================================================
RTL                             Line in ``rtl/hsr_regs.v``
==============================  ===============================================================
registers                       152 ``table_replaying``, 154 ``table_state``
clear                           339 ``table_clear = ~cfg_sync_rst_n & (table_idle | (core_in_reset & ~table_replaying))``
write path                      165 ``table_idle``, 166 ``write_table_ready``, 170 ``write_go``
branches that hide it in RTL    342 ``if (table_clear)`` and 397 to 402, the ``default`` branch
==============================  ===============================================================

In RTL the unknown clear takes the else branch, the unknown state falls into
the ``default`` branch, and that branch raises ``tbl_req`` with a known
state once the core leaves reset. The RTL ``workload`` run in four states
from all X passed with 1,149 packets. On the same stimulus the routed top
stalls, because the gates keep the X.

Power-up values
~~~~~~~~~~~~~~~

To see what silicon would do, the routed ``workload`` run was repeated 16
times with the D pins of ``table_state``, ``table_replaying`` and
``tbl_write`` forced to each combination of values until the resets fell.
Every run passed. In four of them (``table_state`` 1 with a write, or 3
with ``table_replaying`` set) the handshake left the reset waiting to
replay, and a column-table access with an unknown address went to the core
after the release. A request with a write turns into a replay although
nothing was replaying, because ``cfg_sync_rst_n`` falls two ``cfg_clk``
edges after the pin while ``core_in_reset`` follows ``rst_n`` at once.

So silicon does not hang. Its state after a reset of both depends on the
power-up state, and in some cases a write of unknown data to an unknown
table word follows the release. The table is not reset and the first bus
access waits for that write, so the function is not harmed, but the
four-state simulation of the gates rightly shows the state as unknown.

The fix
-------

Clear the handshake whenever the core is in reset during a register reset,
as it was before ``3f7e8a4``. In ``rtl/hsr_regs.v``, line 339 becomes::

   wire table_clear = ~cfg_sync_rst_n & (table_idle | core_in_reset);

and the comment above it (lines 337 and 338) says that a register reset
while the core is in reset clears the handshake, a waiting replay included,
because at power-up that state is unknown.

This gives up what ``3f7e8a4`` added. A register reset that comes while a
cut write still waits for its replay drops the write, although it was
answered OKAY. The interface description (*Registers*, the paragraph on cut
accesses) must then say that a register reset before the replay drops it,
and the case "Register reset while a cut write waits to be replayed" of the
register unit bench must accept the old value.

Answering a cut write only after its replay would keep the OKAY rule, but
it was tried and rejected. The port then gives no write response while the
core is in reset, and the ``resets`` run stopped with
``AXI transaction (write 0x8e0 1, read 0x8e0 0) did not finish`` at 82.171 us.

The bench case is ``+table_port`` in the four-state reset check. It checks
that ``tbl_req`` is known in every cycle after the release, and that
``tbl_write`` and ``tbl_addr`` are known while it is high.

Results
-------

The fix was tried on a copy of the RTL in the build folder only. Its top
was synthesized there, with the slice timing view of the project build, but not laid
out, so the fixed top was simulated as a synthesized netlist with the
routed slices.

===================================================  ==================================  ==================================
Run                                                  Frozen RTL                          With the fix
===================================================  ==================================  ==================================
RTL, ``make xcheck``                                 pass                                pass
RTL, ``make xcheck XCHECK_ARGS=+table_port``         fail at 0.258 us, ``tbl_req``       pass
synthesized top and routed slices, reset check       fail at 0.258 us, ``tbl_req``       pass, 514 packets
with ``+table_port``
synthesized top and routed slices, ``workload``      write 0x800 not answered,           pass, 1,149 packets
                                                     watchdog at 601 us
routed top and slices, ``workload``                  write 0x800 not answered            not laid out
routed top and slices, ``workload`` with             pass, 1,149 packets                 not laid out
``net4463`` forced high during the reset
testbench, all nine runs                             9 of 9 pass                         9 of 9 pass
register unit bench                                  pass                                fail, read 0x78 for 0x99
===================================================  ==================================  ==================================

Forcing ``net4463`` high during the reset has the effect of the fix on the
routed top, and it was the only change needed for the whole ``workload``
run to pass there.

Check of the routed netlists
----------------------------

The reset check now also runs the routed netlists. Each target below was
run on the netlists above, with 4 threads and a new simulator cache. The
times are those of the make target, copies of the netlists included.

=========================================  ============================================  =====
Target                                     Result                                        Time
=========================================  ============================================  =====
``xcheck-routed-slice``                    pass, 13,056 cycles, 514 packets              2.3 s
``xcheck-routed-top``                      fail at the first check, ``tbl_req`` unknown  1.0 s
``xcheck-routed-top XCHECK_HOLD_TABLE=1``  pass, 514 packets, 79 flops held (no pass)    5.5 s
``xcheck-routed-selftest``                 both bad netlists caught                      1.6 s
``xcheck``, ``xcheck-selftest``            pass, pass                                    1.3 s
=========================================  ============================================  =====

The lines behind them::

   xcheck: routed hsr_slice in the RTL top passed in 1785 ms
   [0.258 us] unknown output after 0 checked cycles: tbl_req
   xcheck: routed hsr_top with four routed slices FAILED (exit 1) in 475 ms
   xcheck: XCHECK_HOLD_TABLE is set, so this run is no pass of the check: 79 flops held
   xcheck: routed hsr_top with four routed slices passed in 4942 ms
   [41.070 us] unknown output after 5224 checked cycles: irq
   xcheck: self-test passed, the slice with result_valid[0] unreset was caught
   [0.258 us] unknown output after 0 checked cycles: s_axil_bvalid
   xcheck: self-test passed, the top with u_regs.s_axil_bvalid unreset was caught

Without ``+table_port`` the routed top fails later, at the first
column-table write:
``[4.945 us] unknown output after 600 checked cycles: s_axil_awready s_axil_wready s_axil_bvalid``.

The slice needs no new layout, since the fault is in the top's register
block.

After the fix
-------------

With the fix the top was synthesized and laid out again on the same routed
slice, ECO stage included. On that routed top, with the table-port case
now part of every run of the check:

=======================  ==============================================
Target                   Result
=======================  ==============================================
``xcheck``               pass, 13,056 cycles, 514 packets
``xcheck-selftest``      the unreset design caught
``xcheck-routed-slice``  pass in 2.3 s
``xcheck-routed-top``    pass in 4.3 s, 514 packets
=======================  ==============================================

The register unit bench takes the new rule, that a register reset while the
core is in reset drops a waiting replay, and reads the old word back.

Not covered
-----------

- The routed slice is checked inside the RTL top, which can hide an
  unknown slice output. The unreset ``result_valid[0]`` of the self-test
  showed only after 5,224 cycles, on ``irq``.
- ``tbl_wdata`` is not checked by the table-port case.
- One seed, function mode only, and cells without delays.
