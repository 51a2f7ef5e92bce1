Orographic-HSR specification
============================

Orographic-HSR rebuilds the spectral cube of a linear-variable-filter imager.
The sensor strip has 512 columns and 16 rows, and each 8-column stripe sees one
of 64 bands. As the satellite scans, every scene point crosses every stripe.
The block estimates the motion between frames, places each pixel on the scene
grid with a bilinear split, accumulates a weighted mean for each scene column,
row and band, and streams every finished value out on AXI4-Stream.

It is built in IHP SG13G2 as the top level ``hsr_top`` with four hardened
slices (``u_slice0`` to ``u_slice3``, module ``hsr_slice``) and the receive
PHY (``u_phy``, module ``sensor_rx_phy``) as a black box. Ports and registers
are listed in the interface description; this document gives the behaviour
behind them. Every number that the testbench and the reference model depend
on is given here once.

Data order and rates
--------------------

Each of the eight PHY lanes carries two sensor rows as two lines of 512
pixels, first row first. Lane k carries rows 2k and 2k+1. A frame period is
1,024 pixel clocks of pixels and at least 64 of blanking. The blanking is
every pixel clock of the period without a pixel, the gap between the two lines
included, and it may fall anywhere in the period. At the sensor rate a frame
therefore arrives every 1,088 pixel clocks (10.88 us at 100 MHz).

Pixel n of a frame (0 to 1,023, counted per lane in arrival order) lies on
line n/512 (integer division) at column n mod 512. Arrival pair t (0 to 511)
is pixels 2t and 2t+1, so it carries line t/256, columns 2(t mod 256) and
2(t mod 256)+1.

The core runs at 128 MHz and can take one word of eight pixels per cycle,
1.28 times the sensor rate. It takes no pixel while it finishes a frame and
starts the next pass, and the words that arrive meanwhile wait in the pixel
buffer ("Pixel buffer" below), so the PHY is never held off.
Every word taken from the FIFO is one *step* of the core. The core also makes
steps of its own that carry no pixel: four tail steps after each frame that
arrives while a pass runs (so none after the first frame of a scan), and the
steps of a flush (see below). Steps are at most one per cycle.

A slice holds frame N in its delay memory and processes it while frame N+1
arrives, with frame N's offset. Processing runs in lockstep with the steps,
two pairs (four steps) behind the arrivals.

Frame structure and malformed frames
------------------------------------

The frame and line structure is taken from lane 0's ``lane_frame_valid`` and
``lane_line_valid``. A pixel is captured in every pixel clock in which lane 0's
line valid is high. A frame starts when frame valid rises and ends when it
falls. A frame whose eight lanes do not all show the same line valid and frame
valid in every pixel clock is marked bad; the pixels are still taken as lane 0's
timing gives them.

A line starts where line valid rises, so lines must be separated by at least
one pixel clock with line valid low. Two lines that run together are seen as
one long line. The core takes a frame from its first rising line valid while
frame valid is high (both may rise in the same pixel clock). If frame valid
rises while line valid is already high, the frame is not started and the core
waits for the next one. The frame-end marker is written in the pixel clock in
which frame valid falls, and a pixel in that clock lies outside the frame.

Lane disagreement is checked in every pixel clock. A disagreement in a clock
that writes no entry to the pixel FIFO is held and carried by the next entry,
so a disagreement in the blanking after a frame's end marks the next frame
bad.

The core makes every frame well-formed before it is stored:

=====================================================  ==========================================================
Fault                                                  Action
=====================================================  ==========================================================
a line longer than 512 pixels                          the pixels after 512 are dropped; the frame is bad
a third or later line                                  dropped; the frame is bad
the second line ends short, at most 64 pixels missing  zero pixels are padded; the frame is bad
the second line ends short by more than 64 pixels      the scan ends (see scan end)
the first line ends short by any number of pixels      the scan ends, since the second line follows with no gap
frame valid falls during the first line, or no second  the scan ends
line arrives
lanes disagree on line or frame valid                  the frame is bad
=====================================================  ==========================================================

Padding of a short second line starts as soon as the shortfall is known,
either at the frame end or when a third line starts. The pixels of that third
line are discarded.

With legal traffic the pixel FIFO cannot overflow ("Pixel buffer" below). If
it does, the next entry written carries an overflow flag, which marks the
frame in progress bad. A flagged frame-start entry marks the new frame bad,
and also the open frame if it closes one. A frame start that comes while a
frame is still open (its end marker was lost) first closes the open frame by
the rules above.

A bad frame keeps the delay-memory schedule in step: it is stored and walked
like a good one. It updates neither the motion estimate nor the accumulators.
``BAD_FRAME_COUNT`` counts bad frames. A frame that ends the scan is not
counted there and gets no estimate; it sets ``IRQ_STATUS.SCAN_END``.

When the scan ends, the frame in progress is abandoned and the core runs the
flush sequence. Pixels that arrive during the flush sequence are discarded.
No pixel reaches the core while ``CTRL.ENABLE`` is clear, while
``CTRL.TRAIN`` is set or while any flush sequence runs. Frames are taken
again from the next frame whose first line starts after the enable, the end
of a flush or the clearing of ``CTRL.TRAIN``, and a frame whose first line
has already started at that point is skipped whole. After an enable or a
flush, the first frame taken starts a new scan.

Pixel buffer
------------

The FIFO is followed on ``clk`` by a buffer of 64 words (``u_pixel_buffer``,
module ``hsr_pixel_buffer``) in front of the framer. It takes a word from the
FIFO in every cycle in which one shows. While the buffer is empty and the
framer takes the word, the word passes straight through. Otherwise it is
stored, and the framer is given the oldest stored word. A word is the FIFO's
102-bit entry, so the storage is 6,528 flops. It has no reset, because a word
is read only after it has been written. The pointers and the count reset with
the framer.

The buffer is emptied at once whenever the framer drops the FIFO's words:
while ``CTRL.ENABLE`` is clear, while ``CTRL.TRAIN`` is set and while a flush
sequence runs. The FIFO's words then pass straight through, so the lane
checkers still get every training word in order.

The depth follows from the time in which the core takes no pixel. Each
arrival step reads the stored frame's pixel at the address that it writes,
so the next frame's first arrival must wait until the pass of the frame just
stored has started. Counted from the ``pix_clk`` edge E that writes a frame's
end marker, the core takes the next frame's first word no later than this,
in ``clk`` cycles taken from the RTL:

====================================================  ======
Part                                                  Cycles
====================================================  ======
the marker through the FIFO's pointer synchronizer    3
the framer loads pixel 1,023 with the marker          1
the estimate after the last arrival, at most          35
the start of the pass                                 2
the four tail steps, counted as if in series          4
total                                                 45
====================================================  ======

45 cycles are 351.6 ns, or 35.2 pixel clocks. The tail steps in fact overlap
the estimate, so 41 cycles is the exact figure.

A second line that ends short is padded before the marker is released, one
word a cycle, and the padded frame is bad. A bad frame waits for no fit, so
its pass can start 8 cycles after the core takes its last word ("Motion"):

====================================================  ======
Part                                                  Cycles
====================================================  ======
the marker through the FIFO's pointer synchronizer    3
64 padded words, the last one with the marker         64
the bad frame's offset after the last word            8
the start of the pass                                 2
total                                                 77
====================================================  ======

The four tail steps overlap the estimate's 8 cycles. The next frame's words
wait in the buffer for the rest of that time. The worst case puts all the
blanking before the frame end, in the line gap or with frame valid held
high after the second line, and frame valid low for one pixel clock only:

============================================================  ================  ==============
Frame timing                                                  Next frame's      Words that
                                                              first pixel       wait, at most
============================================================  ================  ==============
full lines, all the blanking before the frame end             E + 1             36
second line short by 64 pixels, all the blanking before the   E + 1             61
frame end
============================================================  ================  ==============

The second case takes 77 cycles (60.2 pixel clocks), and the synchronizer
and the phase of ``pix_clk`` add about one word. While a line runs, the core
takes 1.28 words for every word written, so a backlog shrinks by 0.28 words
a pixel clock. 61 words are gone within 218 pixel clocks, inside the next
frame's first line, so the backlogs of two frames never add up. The worst
legal backlog leaves 3 of the buffer's 64 entries spare, with the FIFO's
eight entries behind them. The chip timing bench's padded cases send this
case at up to four phases of ``pix_clk`` against ``clk``, and the buffer
held at most 61 words in them (``make mend-unit``).

If the blanking outlasts the units' hold ("Power"), their clocks have shut,
and the next frame's first word also waits for them to wake. The buffer
absorbs those few cycles too.

Training mode
-------------

While ``CTRL.TRAIN`` is set, every captured word goes to the eight lane
checkers and to nothing else: no frame is stored or processed. Each checker
is a self-synchronizing PRBS15 checker for x^15 + x^14 + 1 (primitive). A
lane's 12-bit word is taken most significant bit first. Each received bit
b[n] is predicted as b[n-14] xor b[n-15] from the last 15 received bits; a
bit that differs from its prediction is an error. A 15-bit history of all
zeros also counts as one error for every bit checked against it, since a
valid PRBS15 sequence never holds 15 zeros in a row; a lane that is stuck at
zero therefore never locks.

The checker of a lane counts the error bits in ``LANE_ERRORS[k]`` (16 bits,
saturating, cleared by a write outside a core reset). It reports lock in
``LANE_LOCK`` bit k after 64 consecutive words without an error, and drops
lock on the first word with an error. The first 15 bits after the checker starts (after reset or when
``CTRL.TRAIN`` rises) only fill the history and are not checked. Only fully
checked words count towards lock. The first word fills the history and the
second has three unchecked bits, so lock comes 66 words after the checker
starts at the earliest. When ``CTRL.TRAIN`` rises, lock and the count towards
it clear, but the error counters keep their values. Lock and the error
counters hold their values when training ends.

If ``CTRL.TRAIN`` is set while ``CTRL.ENABLE`` is set and a frame is under
way in the framer, that frame ends the scan as a malformed frame does: it is
abandoned, ``IRQ_STATUS.SCAN_END`` is set and the flush sequence runs. This
keeps the delay-memory schedule in step, because the rest of the frame never
reaches the core. Training set between frames ends nothing, and the scan goes
on with the next frame whose first line starts after training clears.

For the LFSR basics behind the checker (characteristic polynomials, primitive
polynomials and maximal-length sequences, and the all-zero state) see section
II (LFSR) of N. Haridas and M. Nirmala Devi, *Efficient Linear Feedback Shift
Register design for Pseudo Exhaustive Test Generation in BIST*.

Units
-----

================  =====  ==============================================================================
Unit              Level  Job
================  =====  ==============================================================================
capture           top    registers the eight lanes on ``pix_clk`` at the PHY and writes the FIFO
FIFO              top    asynchronous, Gray-coded pointers, depth 8, ``pix_clk`` to ``clk``
pixel buffer      top    64 words on ``clk`` behind the FIFO, bypassed while empty
framer            top    counts pixels and lines, drops, pads or ends the scan as above
lane check        top    eight PRBS15 checkers, lock and error counters
motion            top    column profile, SAD over 33 shifts, minimum, subpixel fit, cumulative offset
sequencer         top    frame state, delay-memory schedule, tail and flush steps, gate enables
broadcast         top    reads the column table ahead and sends the share weights and finish flags
merge             top    joins the 16 rows of each finished scene column, checks tags, drives AXI4-Stream
registers         top    AXI4-Lite on ``cfg_clk``, interrupt, column-table access, deskew
delay             slice  one frame of two lanes in the 512x64 memory, with the reorder
split             slice  pixel times share weight for the left and right scene column
accumulate        slice  four banks (lane by column parity), read-modify-write with forwarding
divide            slice  one pipelined divider per lane behind its queue
================  =====  ==============================================================================

Delay memory and reorder
------------------------

Each slice stores one frame of its two lanes in one 512x64 single-port
memory. A word holds one arrival pair of both lanes: bits [11:0] and [23:12]
are lane A's pixels 2t and 2t+1, bits [35:24] and [47:36] lane B's. Bits
[63:48] are written as zero.

Pair t is slot t. In slot t the memory is read at the slot's first pixel and
written with pair t at its second pixel, at the same address:

    address(t) = t rotated right by r bits (9-bit rotate), r = (k + 1) mod 9

where k counts the frames stored since the scan started (the first frame has
k = 0). The read in slot t returns the word that the previous frame stored in
pair rotr1(t): slot 2j reads line 0 pair j, and slot 2j+1 reads line 1 pair j.
So both rows of the column pair j (columns 2j and 2j+1) are read by the end of
slot 2j+1, and the memory is exactly full at every moment.

The stored frame is processed pixel by pixel, column by column, with the two
rows of each lane interleaved. Step 4j+4+i of the new frame (i = 0 to 3)
processes column 2j + i/2, row i mod 2 of each lane: (2j, first row),
(2j, second row), (2j+1, first row), (2j+1, second row). Column pair 255 is
processed in the four tail steps that follow the frame's last pixel.

Motion
------

The column profile of a frame is P(c) = the sum of the 16 rows at column c,
16 bits. The first line's partial sums are kept in the partial-profile memory
and completed during the second line.

For a good frame with a valid last profile L, the sum of absolute differences
for each shift s from -16 to +16 is

    SAD(s) = sum over c = 16 .. 495 of | P(c) - L(c + s) |

(25 bits). The chosen shift s* minimizes SAD. Ties take the shift nearest the
previous chosen shift s_prev, and of two equally near the smaller one.
s_prev is 0 at the start of a scan.

The fraction is found by a parabola through the minimum and its neighbours.
With a = SAD(s*-1), m = SAD(s*), b = SAD(s*+1) and den = a + b - 2m:

* if s* is -16 or +16, or den is 0, the fraction d16 is 0;
* otherwise d16 = sign(a - b) * floor((16 \|a - b\| + den) / (2 den)), which lies
  in -8 to +8.

The increment is D = 16 s* + d16 in 1/16 column. The cumulative offset O is
14 bits in 1/16 column, modulo 2^14; its integer part is I = O[13:4] (a scene
column, modulo 1,024) and its fraction is f = O[3:0]. A good frame with a
valid last profile gets O = O_prev + D, where O_prev is the offset of the last
good frame, and its profile becomes the last profile.

The first good frame of a scan gets O = 0 and D = 0, and its profile becomes
the last profile. A bad frame gets no estimate: its offset is that of the last
good frame, and the last profile and s_prev are kept.

Each frame's shift must reach every slice within 64 ``clk`` cycles (500 ns)
of the frame's end, counted from the ``pix_clk`` edge at which the PHY
launches the fall of frame valid. That edge comes at least one pixel clock
after the one that launches the frame's last pixel. The core takes the last
pixel only with the frame-end marker, because only the fall of frame valid
shows that no third line makes the frame bad. The estimate is ready at most
35 cycles after the core takes the marker, which is at most 38 cycles after
the fall of frame valid with the capture and the FIFO. A bad frame, a padded
one included, waits for no fit. The offset for its pass, that of the last
good frame, leaves the motion unit 8 cycles after the core takes the frame's
last word, as the first frame of a scan does. The frame's processing starts with the next frame's
first arrival, which the sequencer takes only once the estimate is in place.
Words of the next frame that come earlier, when the blanking falls before the
frame end, wait in the pixel buffer. The shift reaches the slices on the
common step bus, so every slice gets it in the same cycle.

Frame modes
-----------

Each stored frame is processed in one of three modes:

=========  ================================================================================
Mode       When
=========  ================================================================================
skip       the frame is bad, or no good frame has yet been stored in this scan
init       the first good frame of a scan
normal     every later good frame
=========  ================================================================================

A skip pass walks the memory schedule but writes no bank and finishes nothing.
An init pass initializes every bank word: the first touch of a word in the
frame stores the share, the second adds to it, and nothing is finished. The
banks hold valid words once the init pass has completed. Until then no bank
read can reach a finish, so no unwritten memory data reaches control or the
output.

Every completed pass, in any mode, sets ``IRQ_STATUS.FRAME_DONE`` and counts in
``FRAME_COUNT``. The drain of a flush sequence is not a pass, so it sets no
``FRAME_DONE`` and is not counted. The first frame of a scan makes no pass
while it arrives, because nothing is stored yet. From release 1.2 ``FRAME_COUNT`` is 32 bits
wide and wraps, and a write loads it (interface description, "Registers").
In release 1.1 it is 16 bits wide and saturates at 65,535.

Split and share weights
-----------------------

The column table gives each sensor column c a weight w(c) (10 bits, in 1/32;
values above 32 are taken as 32) and a band b(c) (6 bits). For a frame with
integer offset I and fraction f, pixel p at column c adds to two scene
columns:

    x0 = (c + I) mod 1024, left share  sL = wc - sR_raw
    x0 + 1,                right share sR = sR_raw, or 0 when dropped

with wc = min(w(c), 32) and sR_raw = floor((wc * f + 8) / 16). The right share
is dropped when b(c+1) differs from b(c). A dropped right share is still made
as an update of share 0, so it remains the word's first touch and can finish
it. Column 511 makes no right update at all. Each update adds the product p * s (17 bits) to the word's weighted sum and
s to its weight sum.

Accumulator words
-----------------

Each slice has four two-port 512x32 banks, one for each lane and column
parity. The word of scene column x and row r of a lane is in the bank of
x[0], at address {r, x[8:1]}; it holds {weighted sum [21:0], weight sum
[9:0]}. Port A reads and port B writes.

In each frame every word is touched once or twice, and the window of scene
columns I to I+511 covers every address exactly once. The first touch of word
x in a frame is the right update from column x - I - 1, or, for x = I, the
left update from column 0. The second touch is the left update from column
x - I.

The first touch of a word in a normal pass decides whether the word's old
contents are finished. With I_last the integer offset of the last frame
processed in init or normal mode, dI = (I - I_last) taken as a signed 10-bit
number, and c' the column that the word has in this frame (c + 1 for a right
update, 0 for the left update of column 0):

    c_old = (c' + dI) mod 512
    x_old = (c_old + I_last) mod 1024
    finish when x_old differs from x = (c' + I) mod 1024, or b(c_old) differs from b(c')

Because dI enters only modulo 512, its low 9 bits are enough.

x_old and b(c_old) are the scene column and band that the word held in the
last processed frame; they form the finished value's tag. A finished word is
replaced by the new share alone.

Every other touch adds. An add that would take the weight sum past 1,023 is
skipped whole: the word keeps its value, ``SATURATE_COUNT`` counts the step
(once, however many lanes and updates of the step were skipped) and
``IRQ_STATUS.SATURATED`` is set. The weighted sum cannot overflow, since it is
at most 4,095 times the weight sum.

The weight sum of a word is the same in every row and every slice, since the
shares depend on the column alone. So all 16 rows of a scene column are
finished together, and the packet is whole. For the same reason every slice
skips the same steps, and ``SATURATE_COUNT`` and ``IRQ_STATUS.SATURATED`` are
taken from slice 0 alone.

Bank pipeline
-------------

A step issues the read of both words of each lane in its first cycle, the
read data is registered at the macro pins in the second, and the third
selects the forward path, adds, and writes. A word is touched again two steps
later (the other row lies between), so with back-to-back steps its second read
is taken at the same clock edge as the write of its first update, and the
macro gives no defined data then. Each read address is therefore compared with
the write taken at the same edge and with the one behind it, and the newest
match supplies the data. With bubbles between steps the memory is again the
right source.

Finishing, the divider and the queue
------------------------------------

A finished word with a weight sum of zero is discarded. Every other finished
word enters its lane's queue with its tag. The quotient is the mean pixel in
12.4 format:

    value = min(floor(16 * weighted sum / weight sum), 65535)

Each lane has one pipelined divider (26 by 10 bits) that takes one word per
cycle. In front of it a queue of four entries for each row releases the first
row and then the second row of one scene column, so both rows of a column
leave the lane together, even when one step finishes two words (the left and
right updates of column 0). Within a step the left word enters before the
right word.

Packets leave in the order in which their words were finished: by processing
column, and within column 0 the left word before the right word.

Flush sequence
--------------

The flush sequence runs on a ``COMMAND.FLUSH`` write and when a malformed
frame, or training set inside a frame, ends the scan. While ``CTRL.ENABLE`` is clear, or while a flush sequence
runs, a FLUSH command is ignored.

1. The pixel arriving frame, if any, is abandoned, and the pixel buffer is
   emptied.
2. If a complete frame is stored, its processing pass is completed: from the
   first step that has not been made, the sequencer makes the remaining
   steps of the schedule (with reads, without writes) and the tail steps, with
   the stored frame's mode and offset. A pass that an abandoned frame
   interrupted is continued where it stopped. A flush that comes during the
   tail steps, or while the core waits for the estimate of the frame that has
   just arrived, first lets any tail steps finish. The frame that has just
   arrived is then the stored frame, and its whole pass is made in the same
   way once its estimate is ready.
3. If the banks hold valid words, a drain reads every word: for each
   scene column x from I_last to I_last + 511, first row then second row, the
   word is finished with the tag {b(x - I_last), x} unless its weight sum is
   zero. Nothing is written.
4. The core returns to the state after enable: no frame stored, k = 0, the
   last profile invalid, the banks not valid, O = 0 and s_prev = 0.
   ``STATUS.FRAME_STORED`` and ``STATUS.BANKS_VALID`` clear here.
5. The core waits until no slice result has reached it for 128 cycles.

``IRQ_STATUS.FLUSH_DONE`` is set at the end, also when a scan end started the
sequence, and ``STATUS.FLUSH_BUSY`` clears with it. ``OFFSET`` and ``SHIFT``
are cleared with the return to the state after enable; for a bad frame they
keep the last good frame's values. A drain makes one step a cycle; its packets
are subject to the usual drop rule.

Merge and AXI4-Stream
---------------------

All slices finish the same words in the same cycles, so the merge takes the
first rows of the eight lanes in one cycle and the second rows in the next.
It checks that all 16 tags agree. A packet whose tags disagree is discarded
and counted in ``MERGE_ERROR_COUNT``. So are the rows of a packet when:

* not all eight lanes are valid,
* the first rows are not followed by second rows in the next cycle,
* second rows come without first rows in the cycle before.

A packet is two beats: beat 0 holds rows 0 to 7, beat 1 rows 8 to 15, row i
at bits 16(i mod 8) + 15 to 16(i mod 8). ``m_axis_tuser`` = {band[5:0], scene
column[9:0]} on both beats and ``m_axis_tlast`` marks beat 1. The FIFO holds
four whole packets (eight beats). The core never stalls on ``m_axis_tready``:
a packet that finds fewer than two free beats is dropped whole and counted in
``DROP_COUNT``, so every delivered packet is complete. The beat in the output
register counts as held until the sink takes it. Free beats are counted at the
start of the cycle, so a beat that leaves in the same cycle makes no room for
the packet.

Clocks, resets and modes
------------------------

=============  ========================================  ===============  ==========================================
Clock          Source                                    Period           Domain
=============  ========================================  ===============  ==========================================
``clk``        top port                                  7.8125 ns        core, slices, SRAMs
``cfg_clk``    top port, ``clk`` divided by two,         15.625 ns        AXI4-Lite and registers
               rising edges aligned at the boundary
``pix_clk``    PHY output ``u_phy/pix_clk``              10 ns (100 MHz   capture and FIFO write side, asynchronous
                                                         within 100 ppm)
=============  ========================================  ===============  ==========================================

``clk`` and ``cfg_clk`` are timed as related clocks, and signals between the
core and the registers need no synchronizer. ``pix_clk`` is crossed only by
the FIFO and by the pixel domain's reset synchronizer.

The PHY launches its lane outputs between 0.8 and 2.8 ns after its ``pix_clk``
pin at every corner, and the capture registers take them on the same edge
through the pixel clock tree. The tree's insertion is therefore set by the
capture's hold check. On every path from a PHY output to a capture register,
timed flat on extracted wires with the 5% derate and 0.05 ns of hold
uncertainty, the hold slack must be at least 0.1 ns at the slow and at the
fast corner. With ``I`` the late clock arrival at the capture register,
counted from the PHY pin, ``d`` the early delay from the PHY pin to its D pin
and ``t_h`` its hold time, the slack is ``0.8 + d - I - 0.05 - t_h``, so the
tree may take

    I <= 0.65 + d - t_h  (ns)

The capture registers are scan flops (``sg13g2_sdfrbpq_1``), whose hold time
is negative in the kit's Liberty. At the slews that the routed top gives
them, the timer reads the values below, and with ``d`` left at zero they set
the least budget of the tree:

======  ================  ====================
Corner  ``t_h`` (ns)      Budget, ``d`` = 0
======  ================  ====================
slow    -0.223            0.873 ns
fast    -0.093            0.743 ns
======  ================  ====================

``make clock-report-top`` computes each capture register's budget from its
own hold slack on the routed top and holds every ``pix_clk`` register to the
least of them, at both corners. ``make flat-timing`` checks the rule itself on
the sign-off parasitics of both levels.

Both resets are active low, assert asynchronously and release synchronously.
Each must last at least 16 ``cfg_clk`` cycles (250 ns), which covers the
three-stage reset synchronizer of the pixel domain and every pipeline and
handshake that it clears. The core reset is synchronized to ``clk`` in two
stages and then passes one register stage for each region, so every region
of the core leaves reset on the third ``clk`` edge after ``rst_n`` rises. The
register reset is synchronized to ``cfg_clk`` in two stages.

The register block sees the core reset through a flop that the core reset
sets at once (``u_regs.core_reset_seen``) and a flop that takes it on every
``cfg_clk`` edge (``u_regs.core_reset_state``). Every flop that decides an
AXI4-Lite access reads the second one, so they all see the core reset from
the same edge, the first after ``rst_n`` falls. The core's column-table
acknowledge, which the core reset clears at once, is taken on ``cfg_clk`` in
the same way (``u_regs.table_ack``) before the handshake acts on it. Both are
single synchronizing stages. A reset that falls within a flop's setup and
hold window can leave it metastable, with one ``cfg_clk`` period less the
logic delay behind it to settle. A second stage can't be added to
``core_reset_state``, because an access accepted after ``rst_n`` falls must
be refused. Either value that such a flop settles to gives one of the
outcomes that the interface description ("Registers") lists.

=================  ============================================================================================
Reset              Effect
=================  ============================================================================================
``rst_n`` alone    Resets the core, the slices and, through a synchronizer, the capture side and the FIFO.
                   Frames, passes, queued results and packets in flight are lost, and ``m_axis_tvalid`` is
                   low from the assertion on. The counters and ``LANE_ERRORS`` clear. ``OFFSET``, ``SHIFT``
                   and ``LANE_LOCK`` read 0 until the core sets them again. The other registers keep their
                   values. An access that reaches the core (the column table, FLUSH, and from release 1.2 a
                   write to a counter or to ``LANE_ERRORS``) gets SLVERR while ``STATUS.CORE_RESET`` is
                   set. With ``CTRL.ENABLE`` still set the core starts as after enable once the reset has
                   ended.
``cfg_rst_n``      Resets the registers: ``CTRL`` clears, so the core stops as if disabled. The registers
alone              that feed the core and the AXI4-Lite channel state take the sampled reset at a
                   ``cfg_clk`` edge, so the core never sees a half-cleared setting and no column-table
                   access starts from a half-cleared address. The AXI4-Lite port accepts nothing from the
                   fall on. The interface description ("AXI4-Lite") gives what becomes of an access that
                   the port already holds.
both               Everything starts as after power-up.
=================  ============================================================================================

These registers have no reset:

=================================================  ===============================================================
Registers                                          Reason
=================================================  ===============================================================
``u_cfg_reset_sample`` (2 flops)                   they take ``cfg_rst_n`` as their data, so the pin cannot reset
                                                   them
``u_regs.core_reset_state``, ``u_regs.table_ack``  synchronizing stages, defined from the first ``cfg_clk`` edge
                                                   of a core reset
``u_regs.w_data`` (32 bits, from release 1.4)      a register reset must not change what a ``FRAME_COUNT`` load
                                                   takes on ``clk``
``u_core.u_broadcast.tbl_rdata`` (32 bits, from    a core reset must not change the read data under the
release 1.6)                                       ``cfg_clk`` edge that samples the acknowledge
``u_pixel_buffer`` storage (6,528 flops, from      a word is read only after it has been written
release 1.6)
=================================================  ===============================================================

The write data is loaded in every cycle in which a data half is presented
while the port holds none and no write response waits, also when the half is
not taken, for example during a register reset. It therefore cannot change
while the port holds a write or while its response waits. It is unknown after
power-up until the first write. Each reader uses it only for a write that
the port has taken since the last reset:

=============================  ===========================================================================
Reader                         When it acts on the write data
=============================  ===========================================================================
``FRAME_COUNT`` load           At both ``clk`` edges of the ``cfg_clk`` cycle after an executed
                               ``FRAME_COUNT`` write. The response is pending then, so the data can't
                               change, and a register reset in that cycle leaves it as written.
``IRQ_STATUS`` clear,          At the ``cfg_clk`` edge that executes a write to the register.
``IRQ_ENABLE``
``CTRL``, ``DESKEW``,          At the ``cfg_clk`` edge that executes a write to the register.
``COMMAND`` (FLUSH)
Column-table write data        At the ``cfg_clk`` edge that starts a column-table access. A read loads it
                               too, but the memory is not written on a read, so that value is never used.
=============================  ===========================================================================

Frames that arrive while ``CTRL.ENABLE`` is clear are ignored and counted
nowhere. Clearing ``CTRL.ENABLE`` stops the core at once: the stored frame, the passes
and the bank contents are abandoned (run FLUSH first to keep them). The core
sends a clear step, and each slice empties its row queues and drops the words
still in its pipeline at the second edge after the step reaches its port.
Results that are past that point by then, in the slice's result register and
in the bus pipeline's return stages, still come back. The bus pipeline
therefore follows each slice's clear step to that slice's result register and
returns it as a clear marker beside the slice's results, through the same
registers (``u_bus_pipe``, ``clear_port`` to ``stage0_clear``). Every result
of the abandoned pass reaches the core before the marker. From the ``clk``
edge at which the core sees ``CTRL.ENABLE`` clear until the marker of every
slice has come back (``u_core.clear_outstanding``), the merge takes no result,
also when ``CTRL.ENABLE`` has been set again. So nothing of the abandoned pass
leaves but the packets already in the merge FIFO at the disable, and a packet
cut short by the disable is not counted in ``MERGE_ERROR_COUNT``. The merge
still takes slice 0's saturated bit while it is closed (interface
description, "Registers").

While ``CTRL.ENABLE`` is clear, ``OFFSET`` and ``SHIFT`` keep their values.
Setting it clears them and starts a scan with the next frame whose first line
starts after the write. A frame whose first line has already started then is
skipped whole.

An estimate that is under way at the disable belongs to the abandoned scan
and is dropped. The clear step also restarts the motion unit, and the
sequencer takes no estimate from the disable until the new scan's start has
reached the motion unit, one cycle after ``motion_scan_start``. This holds
however soon ``CTRL.ENABLE`` is set again.

The modes are ``func`` and ``shift``. In scan mode ``scan_mode`` selects
``clk`` for the pixel and register domains through test clock muxes and
bypasses the reset synchronizers, so every chain shifts on one clock at
25 MHz. Full scan covers the top and the slices, not the PHY.

Power
-----

Each slice gates its clock tree with ``active``; the top gates motion,
broadcast and merge. The enables follow busy state and are held by flops on
the free-running clock: a unit is on while frames arrive, for 1,392 cycles
(``HOLD_CYCLES``, one frame period) after the last step, while any of its
queues holds data, and while a flush sequence or a column-table access is
pending or running. Every SRAM has its enables low when unused.

From release 1.1 the top also gates the north-band pipeline and the lane
checks. The pixel FIFO stays on ``pix_clk`` without a gate, because a gate
ahead of its words would push the ``pix_clk`` tree past the capture's hold
budget.

======================================  ================================  ==========================================
Gate                                    Clocks                            Enable
======================================  ================================  ==========================================
``u_bus_pipe.u_group0_gate``            forward and return registers      ``slice_active``'s next state, and 16
                                        above slice 0                     cycles after it falls (``hold_count``)
``u_bus_pipe.u_group1_gate``            the same above slice 1            group 0's enable one cycle later
``u_bus_pipe.u_group2_gate``            the same above slice 2            group 1's enable one cycle later
``u_bus_pipe.u_group3_gate``            the same above slice 3            group 2's enable one cycle later
``u_lane_checks.u_clock_gate``          the eight lane checks             ``CTRL.TRAIN``, 8 cycles after it clears
                                                                          (``tail_count``), and any cycle in
                                                                          which a lane's error count is cleared
``u_pixel_buffer.u_buffer_gate``        the 64 entry gates below, from    a word is stored in the buffer
                                        release 1.6
``u_pixel_buffer.g_entry[k].u_gate``    entry k (0 to 63) of the buffer,  a word is stored with the write pointer
                                        102 flops                         at k
======================================  ================================  ==========================================

Group 0's enable register takes the value that ``slice_active`` is about to
take, so its gate passes the edge at which the pipeline first captures
``slice_active`` high, as an ungated pipeline would. Each group further east
opens one cycle later, with the data, so no enable crosses the band in one
cycle. After ``slice_active`` falls the groups run for 16 more cycles, long enough
for the low ``active`` to pass the four forward stages, for the slice's last
result to follow, and for that to pass the four return stages, so that every
stopped register holds what a running idle pipeline holds. In the bus
pipeline check over every testbench run, a hold of 9 cycles is the least
that gives no mismatch; 16 leaves 7 cycles of margin.

The sequencer takes a step only when ``slice_active`` is high in the step's
own cycle and in the ``WAKE_CYCLES`` (2) cycles before it (``clocks_ready``).
This holds for every kind of step (arrival, tail, walk, drain and clear) and
for the start of a scan, a pass and a drain. Every gate that a step needs is
open in a cycle in which ``slice_active`` is high, and the step reloads the
hold, so the gates stay open behind it. When the hold runs out, the gates
shut at the edge at which ``slice_active`` falls, and a word that comes in
that cycle or later waits for a new wake-up. ``active`` reaches each slice's
port 3 cycles before the first step there, as in release 1.0. At least 2
wake-up cycles are needed.

A lane clear is taken whatever the training state, so the clear itself opens
the lane checks' gate. Error counts and lock hold their values while it is
shut. Every gate's test input is ``scan_en``, and its enable and hold flops
are scan flops on the chain of their region.

From release 1.6 the pixel buffer's storage is gated in two levels, as the
slice's row-queue entries are. ``u_buffer_gate`` runs from the free-running
``clk`` and opens only in a cycle that stores a word, and the gate of each
entry below it opens when the write pointer is at that entry. So an entry
needs no hold mux, and a write clocks 102 flops. When the blanking follows
the frame end, the core is ready again before the next frame's first pixel,
and nearly every word passes straight through. The buffer's gates have no
enable flop, since their enables are decoded from the FIFO's valid, the
framer's take and the write pointer. The top holds 73 gates from release 1.6
against 8 before, and with four slices of 27 the design holds 181.

From release 1.5 each slice also gates its dividers, its row-queue entries
and its result value and tag registers, to lower the power at full load
("Release 1.5" below). The new gates are ``hsr_clock_gate`` cells
(``sg13g2_slgcp_1``) fed from ``gated_clk``, so all of them are shut while
the slice's own gate is. A release 1.5 slice holds 27 gates:

==================================================  ==========================================  ======================================
Gate in ``hsr_slice``                               Clocks                                      Enable
==================================================  ==========================================  ======================================
``u_clock_gate``                                    every other register, the nine memory       ``active``, registered (``active_q``)
                                                    clock pins and the gates below
``u_dividers.g_stage_gate[0].u_gate``               the data flops of operand stage 0 in both   either divider's input valid
                                                    dividers
``u_dividers.g_stage_gate[k].u_gate``               the data flops of quotient stage k (1 to    ``valid_chain[k-1]`` of either divider
                                                    16) in both dividers
``u_queue.u_first_row.g_entry_gate[k].u_gate``      entry k (0 to 3) of the first row's queue,  a write to the entry in this cycle
                                                    82 flops                                    (``entry_write[k]``)
``u_queue.u_second_row.g_entry_gate[k].u_gate``     entry k (0 to 3) of the second row's        the same
                                                    queue, 82 flops
``u_result_gate``                                   ``result_value`` and ``result_tag``         either divider's output valid
==================================================  ==========================================  ======================================

The new gates have no enable flop of their own, since each enable is
decoded from valid bits and queue controls that the slice already holds.

Idle power, with clocks running and no frames, must stay within 15% of the
standard-cell power at full load; release 1.1 aims at 10%. It is judged at the
typical corner (1.2 V, 25 C), from the same workload on the routed netlists,
and the slow corner's figure is reported beside it.

Slice port budgets
------------------

Every slice port is registered inside the slice next to the port, and the top
drives and captures each port from the register stage of the north-band
pipeline above that slice. A port path is therefore one register, one route
and one register, and the clock period is split between the two levels. Both
budgets count from the mean clock arrival at the registers of each level, so
each level must keep its port registers within 0.5 ns of that mean.

The figures below are for the slow corner with the 5% derate. The launch and
setup figures are those of ``sg13g2_dfrbpq_1``. The top's route is taken as
600 um from the register stage to the farthest pin on the slice's north edge,
driven by one ``sg13g2_buf_4``. The slice's route is under 50 um.

==========================================  ========  ==========
Part of an input path                       Top (ns)  Slice (ns)
==========================================  ========  ==========
launch, clock to output                     0.33
route to the slice pin                      0.35
route from the pin to the port register               0.05
setup of the port register                            0.27
port register away from the mean clock      0.50      0.50
total needed                                1.18      0.82
==========================================  ========  ==========

With 0.25 ns of setup uncertainty, 7.56 ns of the 7.8125 ns period are
available, and the path needs 2.0 ns of them. You give 4.5 ns to the top and
3.06 ns to the slice, so both keep more than 2 ns of margin. The larger share
goes to the top because its route depends on where the floorplan puts the
pipeline registers and pins. The slice's share must also cover ``rst_n``,
which has no port register and releases about 3,900 flops. At a fanout of 8
that takes four buffer levels, about 1.5 ns across the slice, plus 0.2 ns of
recovery. Outputs are split the same way, because the result registers and
the top's capture stage mirror the input path.

==================  =========  ====================  =======================
Ports               Direction  Outside the slice     Held for hold
==================  =========  ====================  =======================
``rst_n``,          in         4.5 ns after clock    may change at 0 ns
``active``,
``lane_*``,
``frame_*``,
``col_*``,
``scan_in``
``result_*``,       out        4.5 ns before clock   must not change before
``scan_out``                                         0 ns
==================  =========  ====================  =======================

The minimum of 0 ns means that the slice fixes its own hold at every port,
whatever the top's launch delay is. In shift mode every slice port has 8 ns
outside the slice on the 40 ns clock, as the top's tester budget.

Size
----

The plan estimated 21,000 cells a slice and 32,000 for the top's own logic.
The first synthesis of each level (recorded in the runs table, first
synthesis of both levels) gave 13,069 cells a slice and 38,684 for the top,
at ``LANES_PER_SLICE`` = 2. The slice's frame, delay line and accumulators
live in its SRAMs, so its logic is smaller than planned. The top holds more
than planned in the north-band pipeline (2,268 registers), the merge's packet
FIFO and the motion unit. ``LANES_PER_SLICE`` = 1 would take the slice further
from the estimate, so it stays at 2, and the planned sizes are corrected to
about 13,000 cells a slice and 39,000 for the top, 91,000 standard cells in
all before scan, clock tree and repair. Only ``LANES_PER_SLICE`` = 2 is built.
The slice outline follows from the measured area (see the floorplan).

Floorplan
---------

The outlines of the slice and the top are derived in the floorplan
description from the measured cell area, together with the memory placement,
the pin groups, the power grids and the scan chains. The layout scripts recompute
every size there from the current netlist, so the outlines follow the design
until RTL freeze.

RTL freeze
----------

The RTL is frozen at commit ``999ebb7`` ("End the scan when training is set
inside a frame"), the last change that the first full pass of both levels
through routing and sign-off called for. From then on, an RTL change needs a
reason from a report, a review finding or a failing test, and its commit
message names that reason. One such change followed: commit ``80511a2``
clears the column-table handshake of the registers in a reset of both,
because the four-state check of the routed top showed it unknown after
power-up (run record "Four-state check of the routed netlists"). It
touches the top alone, so the slice is unchanged.

Release 1.1 makes the second change, for idle power (run record "Idle
power of the routed top"): the top's north-band pipeline and lane checks gain the clock gates
that "Power" lists, and the sequencer passes the next state of
``slice_active`` to the pipeline. The function, the ports, the slice and the
outlines are unchanged. The outlines in the floorplan are those of the
frozen RTL, and they are now fixed:

=====  ===================  ==============  ==============  ==========================
Level  Die (um)             Die area (um2)  Limit (um2)     Width over height
=====  ===================  ==============  ==============  ==========================
slice  864.48 x 1,614.06    1,395,322.6     1,395,350       0.536
top    4,178.88 x 2,090.34  8,735,280.0     8,735,300       1.999 (limit 1.99 to 2.01)
=====  ===================  ==============  ==============  ==========================

The slice is as wide as its delay memory with its halo and routing strip, and
as high as 62% utilization of the rows beside the memory column needs. The
top is the west column and four slices wide, at 2:1. The floorplan derives
both in full.

Release 1.2 makes the third change, to the event counters. ``FRAME_COUNT``
saturated at 65,535, which a scan at the sensor rate reaches 0.71 s after it
starts, so software could not follow the frames of a longer scan. It is now
32 bits wide and wraps, and a write loads it so that software can align it
with its own frame index. The other counters could be cleared only by
``rst_n``, which also resets the core. A write now clears each of them alone,
as it already did for ``LANE_ERRORS[k]``. Because these writes reach logic
that ``rst_n`` holds in reset, they are refused while the core is in reset,
and so is a ``LANE_ERRORS[k]`` write. The interface description ("Registers")
gives the timing and the meeting cases. The ports, the other registers, the
data path and the slice are unchanged.

Release 1.2 is built as an ECO on release 1.1's layout rather than as a new
layout. The patches in ``eco/`` are applied to a copy of the RTL, and an ECO
stage takes the change into release 1.1's final top database. The slice and
the outlines above are those of release 1.1, and the RTL in ``rtl/`` still
builds release 1.1.

Release 1.4 makes the fourth change, to the reset of the write data. In
releases 1.2 and 1.3 a register reset in the ``cfg_clk`` cycle after a
``FRAME_COUNT`` write clears the write data while the load still feeds it to
the ``clk`` counter flops. The reset can fall at any time against ``clk``, so
each counter bit can take the written bit or 0, or go metastable, and a
register reset alone must not leave a ``clk`` register undefined. The write
data now has no reset ("Clocks, resets and modes" above), and ``FRAME_COUNT``
takes the written value. The interface description ("Registers") gives the
meeting case in both forms. Nothing else changes.

Release 1.4 is built as a metal-only change of release 1.3's top, which is
release 1.2's top with spare cells added. Its patch, in ``eco/release_1_4/``,
is applied after release 1.2's patches to a copy of its own, so release 1.2's
patches and copy stay as they are and still build releases 1.2 and 1.3. In
the layout the reset pins of the 32 write-data flops leave the reset net for
spare tie-high cells, and no cell is added, removed or moved.

Release 1.5 makes the fifth change, for the slices' power at full load: the
dividers, the row-queue entries and the result value and tag registers of
each slice take clock gates of their own ("Power" above, "Release 1.5"
below).

Release 1.6 makes the sixth change, which mends six faults of release 1.5's
top: a step lost when the unit clocks shut, an overflow of the pixel FIFO with
legal frame timing, packets of an abandoned pass after a quick re-enable, a
read served behind a later write, and two reset races in the register block
("Release 1.6" below). The slices are those of release 1.5.

Release 1.5
-----------

Release 1.5 lowers the standard-cell power of the slices at full load. The
full-load standard-cell power of the whole design at the typical corner must
be at most 141.1 mW, against 156.79 mW in release 1.4's record run, and idle
power must stay within 10% of the new full-load figure. The function, the
ports, the resets, the scan chains and the top are those of release 1.4.

The patch in ``eco/release_1_5/`` is applied after release 1.4's patches to a
copy of its own (``make power-sources``, ``build/eco_1_5``), so the copies of
releases 1.2 and 1.4 stay as they are and still build those releases.

Divider stages
~~~~~~~~~~~~~~

The dividers of both lanes are placed in one module, ``hsr_slice_dividers``
(instance ``u_dividers``), which holds ``u_divider_a`` and ``u_divider_b``
and one clock gate for each of their 17 stages. Stage 0 holds the prepared
operands and stages 1 to 16 one quotient bit each. A stage's gate is shared
by both lanes and opens in a cycle in which either divider has a valid word
at the stage's input: stage 0 on either input valid, and stage k on
``valid_chain[k-1]`` of either divider. The gate clocks the stage's data
flops in both dividers. The valid flop of every stage, and the row bit at the
top of divider A's side field, stay on the slice's gated clock
(``gated_clk`` from ``u_clock_gate``):

==========================  =========  =========  ====================
Field of a stage            Divider A  Divider B  Clock
==========================  =========  =========  ====================
valid                       1          1          ``gated_clk``
overflow                    1          1          the stage's gate
remainder                   10         10         the stage's gate
dividend and quotient bits  16         16         the stage's gate
weight                      10         10         the stage's gate
side, tag                   16         16         the stage's gate
side, row                   1                     ``gated_clk``
==========================  =========  =========  ====================

The valid flops stay on ``gated_clk`` so that a stage's valid bit still
falls when no word enters it, and a clear still drops the words in flight at
the next edge. The row bit stays because the top takes slice 0's
``result_row`` for all eight lanes in every cycle in which any lane of any
slice is valid, so it must move as in release 1.4 even when slice 0 itself
has no valid word.

Row-queue entries and result registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the four entries of both row queues (82 flops an entry) has a gate of
its own, which opens in the cycle in which the entry is written. That is the
cycle in which the first word of a push goes to the entry at the write
pointer, or the right word of a two-word push goes to the entry after it. The
entry's hold mux is removed, so its input only selects between the first and
the right word. The pointers and the count stay on ``gated_clk``.

``result_value`` and ``result_tag`` take ``u_result_gate``, which opens when
either divider's output is valid. ``result_valid``, ``result_row`` and
``result_saturated`` stay on ``gated_clk``.

Result ports
~~~~~~~~~~~~

``result_valid``, ``result_row`` and ``result_saturated`` carry release 1.4's
values in every cycle. Lane A's half of ``result_value`` and ``result_tag``
(bits [15:0]) carries release 1.4's value whenever ``result_valid[0]`` is
set, and lane B's half (bits [31:16]) whenever ``result_valid[1]`` is set.
In other cycles a half can differ from release 1.4, because the result
registers and the divider stages behind them load only when a valid word
passes. The interface description ("Slice ports") states this as the slice's guarantee
and shows where the top reads each field.

Scan, resets and layout
~~~~~~~~~~~~~~~~~~~~~~~

Every new gate takes ``scan_en`` on its test input, so in shift every gated
flop is clocked, and each slice chain keeps its 1,946 flops. Every flop that
moves to a new gate keeps its asynchronous reset and reset value.

The slice is laid out again from the patched copy (level ``hsr_slice_power``)
with its released power grid, clock tree and routing scripts and release
1.3's spare stage. Release 1.1's die, core, rows, band heights and memory
places are fixed inputs of its floorplan, and the pins are fixed where
release 1.3's slice has them. The LEF abstract must keep release 1.3's
geometry byte for byte, so that release 1.4's top stands unchanged around the
new slices (level ``hsr_top_power``). The slice's mean register clock arrival
must stay within 0.02 ns of release 1.3's at the slow and fast corners, and
the port registers' within 0.1 ns, because the top's shift-mode port budgets
count from the mean arrival of all registers.

Other groups of 16 flops or more that load in under half the full-load cycles
(the delay unit's first pixels, read word and slot buffers, and the finished
words of the accumulate's last stage) stay on ``gated_clk`` in release 1.5.
With gates of their own the clock tree put every register about 0.1 ns later
than release 1.3's, which the top can't absorb.

Release 1.6
-----------

Release 1.6 mends six faults of release 1.5, all in the top's RTL. The
slices, the ports, the registers and the outlines are those of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 14 48 38

   * - Unit
     - Fault in release 1.5
     - Change
   * - sequencer
     - A step taken in the first cycle after the unit clocks had shut was
       seen by the sequencer but not by the gated units, so a frame lost its
       estimate, a flush never ended or packets were discarded.
     - A step needs ``slice_active`` in its own cycle as well as in the
       ``WAKE_CYCLES`` before it ("Power").
   * - pixel FIFO
     - With the blanking before the frame end, or a padded second line, the
       next frame's words overflowed the FIFO's eight entries while the core
       finished a frame, and the scan ended.
     - A 64-word buffer on ``clk`` behind the FIFO ("Pixel buffer").
   * - merge
     - Clearing ``CTRL.ENABLE`` and setting it again at once let results of
       the abandoned pass that were still in the slices or the bus pipeline
       out as packets.
     - The merge stays closed until every slice's clear marker has come back
       ("Clocks, resets and modes").
   * - registers
     - A read accepted while the previous read's response waited could be
       served behind a later write and return the written value.
     - ``s_axil_arready`` stays low while a read response waits, and a held
       read keeps its order against a write that completes later (interface
       description, "AXI4-Lite").
   * - registers
     - A core reset that fell at the edge that starts a column-table access
       could split the flops that decide it, so the port hung, or a write
       answered SLVERR still landed.
     - The core reset state and the table acknowledge are taken on
       ``cfg_clk`` before use, so ``CORE_RESET`` is set at the first edge
       after ``rst_n`` falls, and the table read data has no reset
       (interface description, "Registers").
   * - registers
     - A register reset that fell at the edge that starts a column-table
       write could write the wrong entry or leave the handshake waiting for
       an acknowledge that never came.
     - The channel state clears at the sampled register reset, not at once
       (interface description, "AXI4-Lite").

A column-table access takes two ``cfg_clk`` cycles longer than in release
1.5, one in each phase of its handshake. The pixel buffer adds 6,547 flops to
the top (6,528 of storage and 19 of control) and 65 clock gates, and every
new gate takes ``scan_en`` on its test input.

The patches in ``eco/release_1_6/`` are applied after release 1.5's patches
to a copy of their own (``make fix-sources``, ``build/eco_1_6``), so the
copies of the earlier releases stay as they are and still build them.

The top is laid out again (level ``hsr_top_fix``) on release 1.1's
floorplan, around release 1.5's slices, which are not changed. The
floorplan description gives the details of this layout.

Release 1.7
-----------

Release 1.7 changes two units of the top's RTL. The slices, the ports, the
registers and the outlines are those of release 1.6.

=========  ===================================================================  ================================
Unit       Change                                                               Section
=========  ===================================================================  ================================
motion     A bad frame waits for no fit, so the pass after a padded frame       "Pixel buffer", "Motion"
           starts 27 cycles sooner, and no legal frame timing overflows the
           pixel FIFO.
sequencer  The clear step restarts the motion unit, and no estimate is taken    "Clocks, resets and modes"
           from the disable until the new scan's start has reached it.
=========  ===================================================================  ================================

The patches in ``eco/release_1_7/`` are applied after release 1.6's patches
to a copy of their own (``make mend-sources``, ``build/eco_1_7``). The top
is laid out again (level ``hsr_top_mend``) in the same way as release 1.6's,
around release 1.5's slices. The floorplan description gives the details of
this layout.
