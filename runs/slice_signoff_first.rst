First whole sign-off run of the slice
=====================================

The sign-off command ran every check of ``signoff/hsr_slice.toml`` on the
routed slice of the clock tree and routing record (``final.def``,
``final.gds``), with the RTL and testbench of that time. The run took about
ten minutes with four jobs. Its verdict was SIGNOFF FAIL.

Passed: lock, size, design, exceptions, constrained, sdc, placement, macros,
grid, routing, antenna, parasitics, corners, electrical, slack, clocks,
crossings, drc and lvs (each failing only because its pending row had
nothing left under it). The kit's DRC and LVS decks found nothing.

Failed, with the cause:

::

   fail loop: 11 combinational loops ... (output_buffer_result_tag_14), ...
   fail drivers: 11 nets with drivers that can fight ...: result_tag[14], ...
   fail outputs: 11 of 68 outputs differ from the synthesised netlist: result_tag[8], ...
   fail unread_input: 1 unread inputs ...: col_x[9]
   fail run/test=flush: ... ERROR STATUS FRAME_STORED and BANKS_VALID (0x008) read 0x00000001, expected 0x00000004
   fail run/test=resets,...: ... ERROR IRQ_STATUS SCAN_END and FLUSH_DONE after a reset in mid-frame (0x00c) read 0x00000007
   error run: the workload test=workload fails on the final netlist: BENCH FAIL 74 errors

* The routing stage buffered 11 result pins whose registers also feed the
  slice. It moved the pin to a new net and left the register on the net
  that carried the port's name, so a netlist written from the DEF joined
  that net to the pin again, around the buffer. The stage now moves the
  register and its loads to the new net and keeps the port's net on the
  buffer's output. Rerouted, the slice met setup by +0.430 ns and hold by
  +0.055 ns in the flow's own timing, and the netlist shows each buffer
  between its register and its pin. The same fault explains the power run,
  whose workload ran on the shorted netlist.
* ``col_x[9]`` selects nothing in the slice, since words are addressed by the
  scene column modulo 512 and the tags carry the whole column. It is listed
  under ``[[allow]]`` with that reason.
* The ``flush`` and ``resets`` runs fail on two RTL faults that new checks of
  the testbench found (the capture after ``rst_n`` alone in mid-frame, and a
  pixel lost in the capture FIFO while the clocks wake). They also fail
  coverage, mutants and gatesim, which need every run to pass.

Not rerun yet after the fixes: the whole run, IR drop and power.
