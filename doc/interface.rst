Orographic-HSR interfaces
=========================

This is what you see at the ports and registers of ``hsr_top`` and of the
slice ``hsr_slice``. The behaviour behind them is in the specification.

Top-level ports
---------------

=====================  =====  ==========  ===========  ===============================================
Port                   Dir    Width       Clock        Function
=====================  =====  ==========  ===========  ===============================================
``clk``                in     1                        core clock, 128 MHz
``rst_n``              in     1           async        core reset, active low
``cfg_clk``            in     1                        register clock, ``clk`` divided by two
``cfg_rst_n``          in     1           async        register reset, active low
``m_axis_tdata``       out    128         ``clk``      eight rows of 16 bits
``m_axis_tuser``       out    16          ``clk``      {band[5:0], scene column[9:0]}
``m_axis_tvalid``      out    1           ``clk``
``m_axis_tlast``       out    1           ``clk``      second beat of a packet
``m_axis_tready``      in     1           ``clk``
``s_axil_awaddr``      in     12          ``cfg_clk``
``s_axil_awvalid``     in     1           ``cfg_clk``
``s_axil_awready``     out    1           ``cfg_clk``
``s_axil_wdata``       in     32          ``cfg_clk``
``s_axil_wstrb``       in     4           ``cfg_clk``  ignored: every write is a whole word
``s_axil_wvalid``      in     1           ``cfg_clk``
``s_axil_wready``      out    1           ``cfg_clk``
``s_axil_bresp``       out    2           ``cfg_clk``  OKAY (0) or SLVERR (2)
``s_axil_bvalid``      out    1           ``cfg_clk``
``s_axil_bready``      in     1           ``cfg_clk``
``s_axil_araddr``      in     12          ``cfg_clk``
``s_axil_arvalid``     in     1           ``cfg_clk``
``s_axil_arready``     out    1           ``cfg_clk``
``s_axil_rdata``       out    32          ``cfg_clk``
``s_axil_rresp``       out    2           ``cfg_clk``  OKAY (0) or SLVERR (2)
``s_axil_rvalid``      out    1           ``cfg_clk``
``s_axil_rready``      in     1           ``cfg_clk``
``irq``                out    1           ``cfg_clk``  high while any enabled ``IRQ_STATUS`` bit is set
``scan_en``            in     1           ``clk``      scan shift enable
``scan_mode``          in     1           static       test clock and reset bypass; 0 in function
``scan_in``            in     8           ``clk``      chain inputs
``scan_out``           out    8           ``clk``      chain outputs
=====================  =====  ==========  ===========  ===============================================

AXI4-Lite
---------

The port has a 12-bit byte address and 32-bit data; the two low address bits
are ignored. It takes one write and one read at a time. A write needs both its
address and its data, which may come in either order or together, and the
response follows. A read returns one cycle or more after its address.
``s_axil_arready`` stays low while a read response waits for
``s_axil_rready``, as ``s_axil_awready`` and ``s_axil_wready`` stay low while
a write response waits, so the port takes a read only when no other read is
held or answered. Addresses that are not listed read as zero and ignore
writes, with OKAY. Bits outside the listed fields read as zero and ignore
writes. Writes to the read-only registers are ignored with OKAY as well.

A write and a read may be outstanding together. Once the write has both its
address and its data, it takes effect ahead of any read accepted in the same
cycle or later, so that read returns the new value (testbench run
``registers``). This holds for the column table too, and for the status
that the write changes at once: a ``STATUS`` read that comes with a ``CTRL``
or ``COMMAND`` write shows ``RUNNING``, ``FLUSH_BUSY``, ``FRAME_STORED`` and
``BANKS_VALID`` as the write leaves them. A read accepted while the write
still lacks its address or its data goes first and returns the old value. It
keeps that place when it has to wait and the write gets its second half in the
meantime, for example behind a column-table write that is issued again after
a core reset. While a column-table access is being served, every other access
waits for it.

While ``cfg_rst_n`` is low, ``awready``, ``wready``, ``arready``, ``bvalid``
and ``rvalid`` are low. They drop as soon as ``cfg_rst_n`` falls, but the
port's channel state clears only at the sampled register reset, the third
``cfg_clk`` edge after the fall. An access that the port has taken before the
fall can still be executed at the two edges before that, and its response is
lost. A column-table access started then runs to its end.

The port takes each half of an access (write address, write data or read
address) in one flop (``aw_held``, ``w_held``, ``ar_held``), which samples
whether the port accepts. ``cfg_rst_n`` ends the accepting at once, so a half presented at an
edge close to which ``cfg_rst_n`` falls may or may not be taken, and a fall
within that flop's setup and hold window can leave it metastable for up to
one ``cfg_clk`` period. Either way the access gets no response. Reset the
master with ``cfg_rst_n``, and after the reset repeat any access whose
response was lost, keeping in mind that a write may already have landed.

Registers
---------

=========  =====================  ======  ==================================================================
Offset     Name                   Access  Fields
=========  =====================  ======  ==================================================================
0x000      ``CTRL``               RW      [0] ENABLE, [1] TRAIN; reset 0
0x004      ``COMMAND``            W       [0] FLUSH: write 1 to start a flush sequence; reads 0
0x008      ``STATUS``             R       [0] RUNNING, [1] FLUSH_BUSY, [2] FRAME_STORED, [3] BANKS_VALID,
                                          [4] CORE_RESET, [15:8] LANE_LOCK
0x00C      ``IRQ_STATUS``         RW1C    [0] FRAME_DONE, [1] FLUSH_DONE, [2] SCAN_END, [3] DROP,
                                          [4] SATURATED, [5] MERGE_ERROR, [6] BAD_FRAME
0x010      ``IRQ_ENABLE``         RW      same bits as ``IRQ_STATUS``; reset 0
0x014      ``FRAME_COUNT``        R, W    [31:0] processing passes completed (FRAME_DONE events);
                                          a write loads it
0x018      ``BAD_FRAME_COUNT``    R, W    [15:0] bad frames; a write clears it
0x01C      ``DROP_COUNT``         R, W    [15:0] packets dropped at the AXI4-Stream FIFO; a write clears it
0x020      ``SATURATE_COUNT``     R, W    [15:0] steps with a skipped update; a write clears it
0x024      ``MERGE_ERROR_COUNT``  R, W    [15:0] packets discarded by the merge checks; a write clears
                                          it
0x028      ``OFFSET``             R       [13:0] cumulative offset O of the last estimated frame, 1/16 column
0x02C      ``SHIFT``              R       [9:0] last increment D, signed, 1/16 column
0x030      ``DESKEW``             RW      [23:0] static deskew bits to the PHY; reset 0
0x034      ``LANE_LOCK``          R       [7:0] lock of each lane
0x040      ``LANE_ERRORS[k]``     R, W    [15:0] error bits of lane k at 0x040 + 4k; a write clears it
0x800      ``COLUMN_TABLE[i]``    RW      word i (0 to 255) at 0x800 + 4i: [15:0] column 2i,
                                          [31:16] column 2i+1; each entry {weight[9:0], band[5:0]}
=========  =====================  ======  ==================================================================

``FRAME_COUNT`` is 32 bits wide and wraps to 0 after 2^32 - 1, which takes
about 13 hours at the full frame rate. A write sets it to the written value,
so you can align it with your own frame index. The other four counters
(0x018 to 0x024) and ``LANE_ERRORS[k]`` are 16 bits wide and saturate at
65,535. A write of any value clears the register written and no other.
``rst_n`` clears all of them.

A counter write is executed in the ``cfg_clk`` cycle in which the port holds
both its halves. The load or clear then acts on the counter for exactly the
next ``cfg_clk`` cycle, the one in which ``s_axil_bvalid`` is first high, and
it wins over events in both ``clk`` cycles of it. A write and an event in the
same ``cfg_clk`` cycle therefore leave the written value, or 0 after a clear,
and an event in a later ``clk`` cycle counts on top of it. An event that is
lost this way still sets its ``IRQ_STATUS`` bit. A read taken with the write
returns the written value, as "AXI4-Lite" above states for every register.

``IRQ_STATUS`` bits are set by their events and cleared by writing 1. An
event in the same cycle as the clearing write wins. ``irq`` is registered, so
it follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` one ``cfg_clk`` cycle later.

Release 1.1, which the RTL in ``rtl/`` builds, differs from release 1.2 in
these counters alone:

======================================  ==================================  ==================================
Register or write                       Release 1.1                         Release 1.2
======================================  ==================================  ==================================
``FRAME_COUNT``                         R, [15:0], saturates at 65,535      R, W, [31:0], wraps, a write
                                                                            loads it
``BAD_FRAME_COUNT``, ``DROP_COUNT``,    R, a write is ignored with OKAY     R, W, a write clears it
``SATURATE_COUNT``,
``MERGE_ERROR_COUNT``
``LANE_ERRORS[k]`` write while          OKAY                                SLVERR, and nothing changes
``STATUS.CORE_RESET`` is set
======================================  ==================================  ==================================

Releases 1.2 and 1.3 have the same registers. Release 1.4 differs from them
only when a register reset meets a ``FRAME_COUNT`` load, as the last two
meeting cases below give.

The ``STATUS`` bits are:

================  ==========================================================================
Bit               Set while
================  ==========================================================================
``RUNNING``       ``CTRL.ENABLE`` is set, ``CTRL.TRAIN`` is clear and ``CORE_RESET`` is clear
``FLUSH_BUSY``    a flush sequence runs, from its start until ``FLUSH_DONE`` is set,
                  ``CTRL.ENABLE`` is cleared or ``rst_n`` falls
``FRAME_STORED``  a complete frame is stored, from the arrival of its last pixel until a
                  flush returns to the state after enable, ``CTRL.ENABLE`` is cleared or
                  ``rst_n`` falls
``BANKS_VALID``   the banks hold valid words, from the end of an init pass until
                  ``FRAME_STORED`` clears
``CORE_RESET``    the core is in reset, from the first ``cfg_clk`` edge after ``rst_n``
                  falls until the second ``cfg_clk`` edge after the core leaves reset
                  (on the third ``clk`` edge after ``rst_n`` rises)
``LANE_LOCK``     as the ``LANE_LOCK`` register
================  ==========================================================================

Accesses that reach the core are refused while the core cannot take them:

==============================  ==================================================================
Access                          Response
==============================  ==================================================================
``COLUMN_TABLE`` read or write  SLVERR while ``CTRL.ENABLE`` or ``STATUS.CORE_RESET`` is set.
                                A refused read returns 0, and a refused write changes nothing.
``COMMAND`` write               SLVERR while ``STATUS.CORE_RESET`` is set, whatever the data.
                                Otherwise OKAY, also with bit 0 clear, which does nothing.
Counter or ``LANE_ERRORS[k]``   SLVERR while ``STATUS.CORE_RESET`` is set, and the write changes
write                           nothing. Otherwise OKAY.
==============================  ==================================================================

These refusals and ``CORE_RESET`` follow one flop that takes the core reset
state at every ``cfg_clk`` edge (specification, "Clocks, resets and modes").
An access that reaches the core and is executed at the first edge after
``rst_n`` falls is not refused, and a column-table access started then is cut
as described below. One executed from the second edge on is refused. An
access is executed one edge after it is accepted at the earliest, so one
accepted after ``rst_n`` falls is always refused. When ``rst_n`` falls close to an edge, that flop can
take either value, so an access executed at the next edge can have either
outcome.

A column-table access is a four-phase handshake with the core, which serves it
on ``clk`` between its own reads of the table. The register block takes the
core's acknowledge on ``cfg_clk`` before it acts on it, so the request phase
and the release phase each end at the second ``cfg_clk`` edge after the
acknowledge changes. That is one cycle (15.625 ns) a phase, and two an
access, longer than if the handshake used the acknowledge directly. A read
takes its data at the edge that samples the acknowledge. The core's read data
has no reset, so a read whose acknowledge is sampled at an edge close to which
``rst_n`` falls is answered either OKAY with the word read, or SLVERR with 0
as a cut read.

A column-table access that the core has taken can still be cut by a core
reset. A cut write is answered OKAY and issued again once the core leaves
reset. A register reset that comes while the core is still in reset drops
that write, as both resets together start everything as after power-up, so
write the entry again after a register reset. A cut read is answered SLVERR
with data 0. A register reset alone never drops an access that the core has
taken, and only its response is lost. Once the core has left reset, a column-table
access that comes while a write is being issued again waits for that write to
finish.

The column-table memory is not reset; read an entry only after writing it.
The testbench run ``registers`` checks the refusal while enabled, and
``resets`` checks the refusal during a core reset and the cut accesses.

Where other requests meet on one register or in the core, the outcome is as
follows:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - FLUSH while a frame arrives
     - The frame is abandoned, and the pixels that arrive until the flush ends
       are discarded. A frame whose last pixel the core takes no later than
       the cycle in which the flush starts is complete. It becomes the stored
       frame, and its whole pass is made before the drain.
   * - FLUSH and a scan end together
     - One flush sequence runs. ``SCAN_END`` and ``FLUSH_DONE`` are both set.
   * - FLUSH while a flush runs or while ``CTRL.ENABLE`` is clear
     - Ignored, with OKAY (testbench runs ``registers`` and ``flush``).
   * - ``CTRL.ENABLE`` cleared, or ``rst_n`` asserted, while a flush runs
     - The flush is abandoned with the rest of the scan. ``FLUSH_BUSY``
       clears, and ``FLUSH_DONE`` is not set.
   * - ``CTRL.ENABLE`` cleared while a pass or a drain sends packets, and set
       again at once
     - Of the abandoned pass, only the packets already in the AXI4-Stream
       FIFO at the disable leave. The merge takes no result until the clear
       step has come back from every slice (specification, "Clocks, resets
       and modes"), so no result of the abandoned pass is taken after the
       enable. A step of the abandoned pass that skipped an update can still
       count in ``SATURATE_COUNT`` and set ``IRQ_STATUS.SATURATED`` after
       the disable, also while ``CTRL.ENABLE`` is clear.
   * - ``CTRL.TRAIN`` set while a flush runs
     - The flush runs to its end and ends no scan. The lane checkers take the
       captured words from the write on.
   * - ``CTRL`` write while a column-table access is being served
     - The write waits until the access ends, so ``CTRL.ENABLE`` cannot change
       in the middle of one.
   * - ``CTRL.ENABLE`` set while a cut column-table write waits for the core
       to leave reset
     - The write is still issued again, a few cycles after
       ``STATUS.CORE_RESET`` clears. No pass can read the table that early in
       a scan, so the write lands before its first reader.
   * - ``DESKEW`` write while frames arrive
     - Not refused. The new bits reach the PHY at once, whatever the lanes
       carry.
   * - ``FRAME_COUNT`` write and a FRAME_DONE event in the same ``cfg_clk``
       cycle
     - The counter holds the written value. A FRAME_DONE event in a later
       ``clk`` cycle counts on top of it.
   * - Write to another counter or to ``LANE_ERRORS[k]`` and an event in the
       same ``cfg_clk`` cycle
     - The clear wins and the counter is 0. An event in a later ``clk`` cycle
       counts from 0.
   * - Counter or ``LANE_ERRORS[k]`` write while ``STATUS.CORE_RESET`` is set
     - SLVERR, and the register keeps its value. This includes the time
       after the core has left reset in which ``CORE_RESET`` is still set.
   * - The same write in the first ``cfg_clk`` cycle after ``CORE_RESET``
       clears
     - OKAY, and the load or clear acts as usual, since the counters have
       left reset by the time ``CORE_RESET`` clears.
   * - ``rst_n`` asserted during a counter write
     - The counter is 0 when the core leaves reset. A write executed after
       the first ``cfg_clk`` edge after the fall is answered SLVERR, because
       ``CORE_RESET`` is set at that edge. A write executed at that edge or
       before keeps its OKAY, and the reset wins over its load or clear.
   * - ``cfg_rst_n`` asserted while the port holds a write
     - The write can still take effect ("AXI4-Lite" above), and its
       response is lost. A ``FRAME_COUNT`` write executed then loads the
       counter, and a write to another counter clears it.
   * - ``cfg_rst_n`` asserted in the cycle after a ``FRAME_COUNT`` write is
       executed
     - From release 1.4 ``FRAME_COUNT`` takes the written value. The load
       still acts at both ``clk`` edges of the cycle, and the held write data
       has no reset, so the reset does not change what it loads. The response
       is lost. A clear acts as usual.
   * - The same reset in releases 1.2 and 1.3
     - The register reset clears the held write data while the load still
       acts, so ``FRAME_COUNT`` is loaded with 0 instead of the written
       value in simulation. The reset is not timed against ``clk``, so in
       the hardware each bit can take the written bit or 0, or go
       metastable. The response is lost. Write the value again after the
       reset. A clear acts as usual.

AXI4-Stream
-----------

A packet is one finished scene column and band, in two beats. Beat 0 holds
rows 0 to 7 and beat 1 rows 8 to 15, row i at bits [16(i mod 8)+15 :
16(i mod 8)]. ``m_axis_tuser`` carries {band[5:0], scene column[9:0]} on both
beats, and ``m_axis_tlast`` is high on beat 1. The values are the mean pixel
in 12.4 format. Scene columns count modulo 1,024 from the start of a scan.
``m_axis_tvalid`` stays high until ``m_axis_tready`` takes the beat, and
``tdata``, ``tuser`` and ``tlast`` are stable meanwhile.

A flush or a scan end changes none of this. Packets of a flush that find fewer
than two free beats are dropped and counted like any others (testbench run
``stalls``), and ``FLUSH_DONE`` does not wait for the FIFO, so with
``m_axis_tready`` low up to four packets can still be waiting when it is set.
Clearing ``CTRL.ENABLE`` and ``cfg_rst_n`` leave the FIFO alone, and the
packets in it still leave (testbench runs ``flush`` and ``resets``). ``rst_n``
empties the FIFO and pulls ``m_axis_tvalid`` low at once. If beat 0 of a
packet has been taken by then, its beat 1 is lost and no later beat shows the
cut, so the sink must drop a packet that it has half received when ``rst_n``
is asserted.

PHY
---

``u_phy`` (module ``sensor_rx_phy``) is a black box with its own supply
``VDDRX`` and ``VSSRX``.

=======================  =====  =====  ===============================================================
Pin                      Dir    Width  Function
=======================  =====  =====  ===============================================================
``pix_clk``              out    1      pixel clock, 100 MHz within 100 ppm
``lane_data``            out    96     lane k's pixel at [12k+11:12k]
``lane_line_valid``      out    8      line valid of each lane
``lane_frame_valid``     out    8      frame valid of each lane
``deskew``               in     24     static deskew setting, three bits a lane
=======================  =====  =====  ===============================================================

The outputs are launched 0.8 to 2.8 ns after the rising edge of ``pix_clk`` at
every corner, and are captured on the next rising edge. After ``rst_n`` the
capture waits for frame valid to fall and rise again, so a frame that is on
the lanes when the reset ends is ignored whole (testbench run ``resets``).

Slice ports
-----------

Every input is registered inside the slice next to its port, and every output
comes from a register. A *step* is one cycle in which ``lane_valid`` is high;
all other inputs but ``active`` are read only with it.

========================  =====  =====  ========================================================================
Port                      Dir    Width  Function
========================  =====  =====  ========================================================================
``clk``                   in     1      core clock
``rst_n``                 in     1      core reset, asynchronous assertion, released on ``clk``
``active``                in     1      clock-gate enable of the slice tree; high in a step's own cycle and from
                                        at least 2 cycles before it
``lane_valid``            in     1      a step
``lane_store``            in     1      the step carries a pixel of each lane to store
``lane_phase``            in     1      0: first pixel of the pair, the memory is read; 1: second, the pair is written
``lane_read``             in     1      with phase 0: read the memory (the stored frame is processed)
``lane_addr``             in     9      delay-memory address of the slot
``lane_slot``             in     2      slot number [1:0]: the read word goes to buffer [slot[1]][slot[0]]
``lane_data``             in     24     lane A's pixel [11:0], lane B's [23:12]
``frame_start``           in     1      first step of a processing pass; latches ``frame_init``
``frame_init``            in     1      the pass is in init mode, driven on every processing step
``frame_clear``           in     1      clear step: empty the row queues and drop the words in flight
``col_valid``             in     1      the step processes one pixel of each lane
``col_index``             in     3      {pair parity j[0], column parity, row}: the pixel in buffer [j[0]][row]
``col_x``                 in     10     scene column x0 of the left update
``col_share_left``        in     6      left share, 0 to 32
``col_share_right``       in     6      right share, 0 to 32
``col_left_en``           in     1      make the left update
``col_right_en``          in     1      make the right update (to x0 + 1)
``col_left_first``        in     1      the left update is the word's first touch (column 0)
``col_left_finish``       in     1      finish the left word's old value
``col_right_finish``      in     1      finish the right word's old value
``col_left_tag``          in     16     {band, scene column} of the left word's old value
``col_right_tag``         in     16     {band, scene column} of the right word's old value
``col_drain``             in     1      drain step: finish word (row, ``col_x``) with ``col_left_tag`` unless empty
``result_valid``          out    2      a result of lane A [0] and lane B [1]
``result_row``            out    1      the row within the lane, 0 then 1
``result_value``          out    32     lane A's value [15:0], lane B's [31:16], 12.4 format
``result_tag``            out    32     lane A's tag [15:0], lane B's [31:16]
``result_saturated``      out    1      one cycle for each step with a skipped update
``scan_en``               in     1      scan shift enable
``scan_in``               in     2      chain inputs
``scan_out``              out    2      chain outputs
========================  =====  =====  ========================================================================

The right update is always a first touch. ``col_left_finish`` and
``col_right_finish`` are read only for first touches in a normal pass; in an
init pass a first touch stores the share.

A skip pass sends its processing steps with ``col_valid`` high and both
``col_left_en`` and ``col_right_en`` low. In the other passes ``col_right_en``
is low for column 511 alone. A right share dropped for a band change keeps
``col_right_en`` high with ``col_share_right`` at 0. A drain step has
``lane_valid`` and ``col_drain`` high and ``col_valid`` low.

A clear step has ``lane_valid`` and ``frame_clear`` high and every other
control field low. ``lane_data`` keeps its last value and is not read. The
core sends exactly one each time ``CTRL.ENABLE`` is cleared, because the
abandoned pass may have left a first row without its second. The step empties
both row queues and drops the unwritten updates, finished words and quotients
that are still in the slice. Results that have already left the result
registers are not recalled. The top relies on this timing. The port register
takes the step at the first edge after it is on the port, and the words in
flight are dropped at the second, so from then on the result registers hold
only results of later steps. The bus pipeline follows the
step to that point and returns it beside the results as the clear marker
(specification, "Clocks, resets and modes").

Result ports from release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.5 the slice gates the clock of its result value and tag
registers and of the divider stages behind them (specification, "Release
1.5"). Its result ports then carry release 1.4's values in the cycles below,
which is the slice's guarantee to the top:

======================  ================================================  ==========================================================
Port                    Release 1.4's value                               Read by the top
======================  ================================================  ==========================================================
``result_valid``        in every cycle                                    all eight lane bits in every cycle: the merge's any-lane
                                                                          and all-lanes flags, and the flush sequence's wait for
                                                                          128 quiet cycles
``result_row``          in every cycle                                    slice 0's bit alone, for all eight lanes, registered by
                                                                          the merge in every cycle and used in every cycle in which
                                                                          any lane of any slice is valid
``result_value``        lane A's half whenever ``result_valid[0]`` is     all 128 bits, registered by the merge in every cycle; they
                        set, lane B's whenever ``result_valid[1]`` is     reach AXI4-Stream only in a packet whose two rows have all
                        set                                               eight lanes valid
``result_tag``          as ``result_value``                               all 128 bits, registered by the merge in every cycle; they
                                                                          are compared, and slice 0's lane A tag becomes
                                                                          ``m_axis_tuser``, only for rows with all eight lanes
                                                                          valid
``result_saturated``    in every cycle                                    slice 0's bit alone, in every cycle, as the SATURATED
                                                                          event (``SATURATE_COUNT``, ``IRQ_STATUS.SATURATED``)
======================  ================================================  ==========================================================

In the cycles that the table leaves out, a half of ``result_value`` or
``result_tag`` can differ from release 1.4, because the result registers and
the divider stages behind them load only when a valid word passes.

The top reads the fields as follows, from ``hsr_top``, ``hsr_bus_pipe`` and
``hsr_merge``. Each slice's five result ports form one 68-bit word, with
``result_value`` at [31:0], ``result_tag`` at [63:32], ``result_valid`` at
[65:64], ``result_row`` at [66] and ``result_saturated`` at [67]. The return
registers of the bus pipeline (``u_bus_pipe``) carry the whole word of every
slice to the core, four cycles after the slice drives it, in every cycle in
which their group's gate is open. ``hsr_top`` unpacks all eight valid bits,
all value and tag halves and the four saturated bits, but takes the row from
slice 0's word alone (``core_result[66]``), so the row bits of slices 1 to 3
are carried and never read. The sequencer restarts its quiet count on any
valid bit. The merge (``u_core.u_merge``) registers the valid, row, value and
tag fields and slice 0's saturated bit in every cycle, and ignores the
saturated bits of slices 1 to 3. It keeps a first row's values and slice 0's
lane A tag whenever any lane is valid with the row at 0, but marks them good
only when all eight lanes are valid and their tags agree. A packet is pushed
to the AXI4-Stream FIFO only when both rows are good, so the value and tag of
a lane reach ``m_axis_tdata``, ``m_axis_tuser``, ``MERGE_ERROR_COUNT`` or
``IRQ_STATUS`` only in cycles in which that lane's valid bit is set.

The registers that copy the result word without looking at it can
therefore hold other values than in release 1.4 in the cycles that the
table leaves out: the bus pipeline's return registers and the merge's input
and first-row registers. A comparison of release 1.5 with release 1.4 holds
at the top's ports and at the slice's result ports under the rule above, not
register by register in those places.
