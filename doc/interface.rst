=========================
Capture aligner interface
=========================

The capture aligner takes eight camera streams on its west edge, sends rows of
all enabled cameras to the ISP on its east edge, and drives eight FSYNC
triggers on its north edge. Software controls it through an AXI4-Lite slave,
also on the north edge. The internal design is described in the *Capture
aligner specification*.

In this document c is a camera index from 0 to 7, a signal is high when it is
1, and a cycle is a cycle of the clock named for the port. Register bits that
are not listed read 0 and ignore writes.

Ports
=====

Clocks, resets and test
-----------------------

===============  ====  =====  ========  ===================================================================
Port             Dir   Width  Clock     Description
===============  ====  =====  ========  ===================================================================
``pll_a``        in    1                Mode A PLL clock, 1.056 GHz (0.947 ns)
``pll_b``        in    1                Mode B PLL clock, 742.5 MHz (1.347 ns)
``rx_clk``       in    1                Receive controller clock, 250 MHz (4.0 ns)
``ts_clk``       in    1                Vehicle time base clock, 125 MHz (8.0 ns)
``scan_clk``     in    1                Scan shift clock, 100 MHz (10.0 ns)
``isp_clk``      out   1                core_clk forwarded to the ISP
``axi_clk_out``  out   1                axi_clk (core_clk divided by 2) forwarded to the AXI4-Lite master
``rst_n``        in    1      async     Core, axi and clock switch reset, active low
``rx_rst_n``     in    1      async     rx domain reset, active low
``ts_rst_n``     in    1      async     ts domain reset, active low
``test_mode``    in    1      static    0 in operation. 1 in scan test, where all internal clocks are
                                        ``scan_clk`` and the reset synchronizers are bypassed
``scan_en``      in    1      scan_clk  Scan shift enable
``scan_in``      in    16     scan_clk  Chain inputs, connected by scan stitching (unread in the RTL)
``scan_out``     out   16     scan_clk  Chain outputs, connected by scan stitching (0 in the RTL)
===============  ====  =====  ========  ===================================================================

Camera ingress
--------------

=================  ====  =====  ======  ===============================================================
Port               Dir   Width  Clock   Description
=================  ====  =====  ======  ===============================================================
``cam_tdata``      in    192    rx_clk  Camera c owns bits 24c+23:24c. Bits 11:0 of a camera's field
                                        are its first pixel and bits 23:12 its second
``cam_tvalid``     in    8      rx_clk  Bit c: camera c's beat is valid
``cam_tready``     out   8      rx_clk  Bit c: camera c's FIFO accepts a beat
``cam_tuser``      in    8      rx_clk  Bit c: start of frame, on the first beat of the embedded line
``cam_tlast``      in    8      rx_clk  Bit c: last beat of a line
=================  ====  =====  ======  ===============================================================

ISP egress
----------

===============  ====  =====  =======  ================================================================
Port             Dir   Width  Clock    Description
===============  ====  =====  =======  ================================================================
``isp_tdata``    out   36     isp_clk  Three pixels, bits 11:0 first, 23:12 second, 35:24 third
``isp_tvalid``   out   1      isp_clk  A beat transfers in every cycle in which it is high
``isp_tready``   in    1      isp_clk  Flow control from the ISP, registered in the block
``isp_tlast``    out   1      isp_clk  Last beat of one camera's line
``isp_tuser``    out   1      isp_clk  First beat of each camera's first burst of an output frame
``isp_tdest``    out   3      isp_clk  Camera index of the beat
===============  ====  =====  =======  ================================================================

AXI4-Lite slave
---------------

All AXI4-Lite ports are timed on ``axi_clk_out``. There is no AWPROT or ARPROT.

================  ====  =====  ===========================================================
Port              Dir   Width  Description
================  ====  =====  ===========================================================
``axi_awaddr``    in    13     Write byte address. Bits 1:0 are ignored
``axi_awvalid``   in    1
``axi_awready``   out   1
``axi_wdata``     in    32
``axi_wstrb``     in    4      Ignored, except that a write with ``axi_wstrb`` = 0 changes
                               nothing
``axi_wvalid``    in    1
``axi_wready``    out   1
``axi_bresp``     out   2      Always OKAY (0)
``axi_bvalid``    out   1
``axi_bready``    in    1
``axi_araddr``    in    13     Read byte address. Bits 1:0 are ignored
``axi_arvalid``   in    1
``axi_arready``   out   1
``axi_rdata``     out   32
``axi_rresp``     out   2      Always OKAY (0)
``axi_rvalid``    out   1
``axi_rready``    in    1
``axi_irq``       out   1      Level interrupt
================  ====  =====  ===========================================================

Time base and triggers
----------------------

=============  ====  =====  ======  ===================================================================
Port           Dir   Width  Clock   Description
=============  ====  =====  ======  ===================================================================
``ts_time``    in    64     ts_clk  Vehicle time in ns, free running, may be stepped by its source
``fsync``      out   8      ts_clk  Bit c: camera c's trigger pulse
=============  ====  =====  ======  ===================================================================

Camera ingress
==============

Each camera port is an AXI4-Stream. A beat is taken at a rising edge of
``rx_clk`` at which both ``cam_tvalid[c]`` and ``cam_tready[c]`` are high.
``cam_tready[c]`` is high when camera c's FIFO is not full and neither of its
sides is in reset.

A frame starts with a beat that has TUSER high. That beat is the first beat of
the embedded-data line, and the line ends with TLAST. The active lines follow,
numbered from 0, and each ends with TLAST. A beat with TUSER high starts a new
frame wherever it comes, and ends the frame in progress. Beats received before
the first start of frame after a reset or an enable are discarded and not
counted.

Embedded line and timestamp
---------------------------

The 24-bit TDATA fields of the embedded line's beats are concatenated into a
bit stream, first beat in the lowest bits. Word k is bits 64k+63:64k of that
stream. Word 0 is the exposure-start timestamp in ns of the vehicle time base.
Words 0 to 31, which end in the 86th beat, go to the embedded store. Beats
after the 86th are ignored.

An embedded line shorter than 86 beats is a length error. The word that its
last beat fills in part keeps the received bits, with zeros above them, and the
missing words are written to the store as zero. If it has fewer than 3 beats, the frame has no
timestamp, and neither ``TS_LO[c]``, ``TS_HI[c]`` nor the servo gets one.
Otherwise the timestamp is latched for ``TS_LO[c]`` and ``TS_HI[c]`` and sent to
the servo. With the camera's FIFO not backed up, it reaches the servo within 57
ts_clk cycles of the embedded line's third beat being taken, also when all eight
cameras send theirs at once.

Active lines
------------

An active line must have exactly 960 beats, the last with TLAST. A line that
ends early is padded with zero beats to 960. A line without TLAST by its 960th
beat is cut after it, and the beats up to its TLAST are dropped. A beat with
TUSER high in an active line ends that line, which is padded, and the frame.
Each wrong line increments ``LEN_ERR[c]`` once and sets the ``len_err``
interrupt bit. The embedded line counts in the same way.

A frame ends at the next start of frame or when ``FRAME_HEIGHT`` active lines
have been received. The lines that follow the last of them are dropped until the
next start of frame, and each dropped line increments ``HEIGHT_ERR[c]``, sets
the ``height_err`` interrupt bit and is not checked for length. An rx reset and
a re-enable also end the frame, and the beats before the next start of frame
are discarded (*Camera ingress*). A frame that ends early is not counted as an
error, and its missing rows are blank. A frame that ends before any of its lines
is stored (before the first word of its line 0, or at an rx reset or re-enable
inside line 0) is a frame of 0 lines, whose rows are all blank. ``FRAME_CNT[c]``
increments at each start of frame.

Enables
-------

While ``CTRL.cam_en[c]`` is 0, camera c's FIFO takes all beats and discards them,
so ``cam_tready[c]`` stays high outside reset and nothing is kept. When
``CTRL.cam_en[c]`` changes from 0 to 1, the camera's parser and packer are
cleared and wait for a new start of frame.

ISP egress
==========

The ISP is clocked by ``isp_clk`` and has an 8-beat skid buffer. A beat
transfers at each rising edge of ``isp_clk`` at which ``isp_tvalid`` is high,
whatever the value of ``isp_tready``. The block starts a new beat only while
its registered copy of ``isp_tready`` is high. At the first rising edge of
``isp_clk`` at which ``isp_tready`` is low and after it, at most 6 beats
transfer while ``isp_tready`` stays low.

Beat format
-----------

Word w of a line carries the line's pixels 3w, 3w + 1 and 3w + 2 in
``isp_tdata`` bits 11:0, 23:12 and 35:24. Pixel 0 of a line is bits 11:0 of its
first ingress beat. A line is 640 words. A blank line is 640 words of zero.

Output frames
-------------

A camera's frame opens once the second beat of its active line 0 has been
taken, or line 0 has ended, and the camera's previous frame has been released.
A frame that ends before that opens when it ends. An output frame starts when
``CTRL.run`` is 1 and some enabled camera has an open frame. ``LINE_DELAY`` and
``CTRL.cam_en`` are taken at that moment and hold for the whole output frame.
While ``CTRL.run`` is 0, no output frame starts, and the one in progress
finishes. A frame that an enabled camera opens while no output frame is in
progress is held, neither sent nor released, and goes out in the next output
frame, unless it is the frame that an absent camera drains (see below). The frames behind it
wait, so its packer stalls at the latest at the first word of a later frame,
and ``cam_tready[c]`` falls once the FIFO is full.
While no output frame is in progress, a frame of a camera whose ``CTRL.cam_en``
bit is 0 is drained.

The rows of an output frame are numbered r = 0, 1 and so on. Let d(c) be camera
c's line delay (``LINE_DELAY`` field value 3 acts as 2) and l = r - d(c). For
row r, an enabled camera that is present supplies:

* a blank line if l < 0, or if its frame has ended with fewer than l + 1 lines,
* its line l, once that line is stored,
* otherwise nothing yet, and the row waits.

The row timeout counts ``ROW_TIMEOUT`` core_clk cycles while row r is the next
row to send, from the first cycle in which a present camera holds its line
max(l, 0) or has ended a frame of one or more lines. A frame of 0 lines gives
no such time. While a present camera has ended a frame of 0 lines and no camera
holds its line for the row, the count starts ``ROW_TIMEOUT`` cycles after the
first such cycle, or earlier in the cycle in which a camera comes to hold its
line, and this lead is counted again for each row. The other cameras' embedded
lines and lines 0 therefore have up to twice ``ROW_TIMEOUT`` after a frame of 0
lines, and a camera that stops is still declared absent when every other frame
of the output frame has 0 lines. A ``ROW_TIMEOUT`` of 0 acts as 1. When it
expires, each enabled camera that still holds the row up becomes absent for
the rest of the output frame. Its ``TIMEOUT_CNT[c]`` increments and the
``timeout`` interrupt bit is set. An absent camera sends blank lines. If its
frame was open, the frame's remaining lines are discarded as they arrive until
it ends.

Let N_c be the number of lines in camera c's frame. The output frame ends, and
``STATUS.merger_busy`` falls, once each enabled camera is absent or has ended
its frame, and the last row, the largest N_c + d(c) - 1 among the cameras that
are not absent, has been taken for sending, no later than its first beat. If
every enabled camera is absent, the output frame ends without sending the row
that timed out. Each camera's frame is then released, once the last row's reads
of it are done, and an absent camera's open frame is drained and released when it
ends. The next output frame can start meanwhile, and its row 0 follows the last
beat of that row. While an output frame is in progress, a frame that a camera
outside that frame's ``CTRL.cam_en`` opens is drained, and a frame that a camera
of the output frame opens after its frame there has ended waits for the next
output frame. If every present camera stops sending before it has ended its
frame (all disabled, or their links down), the output frame waits, with no
timeout, until one of them ends its frame at its next start of frame, an rx
reset or a re-enable. ``STATUS.merger_busy`` is 1 while an output frame is in
progress. An output frame in which no camera has a row leaves nothing on
``isp_*``.

An absent camera drains at most one frame for the output frame, which is
released when it ends. It is the frame that the camera was sending when it was
made absent. If none of its frames had been taken in the output frame, it is the
frame that the camera had started by then (its TUSER beat taken from the FIFO),
drained when it opens, also after the output frame has ended. A camera that
stops after its embedded line therefore has that frame drained when it ends at
its next start of frame. If the camera had started no frame when it was made
absent, it is the first frame that the camera starts after that, if the frame
has opened and the camera's hold of it has ended while the output frame is in
progress. The frame is then drained. For camera c, m is the amount by which the
smallest d among the output frame's cameras that are present at the start of
frame exceeds d(c), with ``LINE_DELAY`` as it stands then, and 0 if it does not
or if none is present. The hold ends ``ROW_TIMEOUT`` + 11,000 x m core_clk
cycles after the frame's start of frame, which is ``ROW_TIMEOUT`` plus m line
times at the sensor timing (specification, *Line timing*), whatever the time from
the start of frame to line 0. Each camera's hold is counted on its own. If
the output frame ends first, the camera leads the others by less than the row
timeout once its rows are lined up with theirs, and the frame is held for the
next output frame, in which the others join it within the row timeout. A camera
that loses one start of frame therefore loses only that frame, also when frames
end at their next start of frame, as long as it stays within the arrival window
and its frame period is longer than ``ROW_TIMEOUT`` plus its lead and two line
times. A camera that leads the others by more than ``ROW_TIMEOUT`` plus m line
times times them out in every output frame in any case (specification, *Arrival
window*). A camera that lags the others by more than the row timeout has its
late frames drained as long as each of them opens, and its hold ends, before
the output frame ends. With frames that end at their next start of frame that is
a lag of less than the frame period less the hold, and with frames that end at
``FRAME_HEIGHT`` the output frame ends earlier, by the vertical blanking. A camera
that lags by more is taken as leading them, its frames leave one output frame
late beside the others' next frames, and the others time out in every output
frame if that lead is more than the row timeout.
The camera's later frames are held for the next output frame, as a
frame opened while no output frame is in progress is.

Row order
---------

A row is sent in 40 rounds. In each round the enabled cameras send, in
ascending order of c, one burst of 16 beats each, which are the camera's next
16 words of the line for the row. A disabled camera sends nothing, so a row is 640 beats for each
enabled camera (5,120 with all eight). The next row follows without a gap once
it can be sent.

=============  =====================================================================================
Signal         Value on a beat
=============  =====================================================================================
``isp_tdest``  c, the camera whose burst it is
``isp_tlast``  1 on the last beat of camera c's burst in round 39 (its word 639), 0 otherwise
``isp_tuser``  1 on the first beat of camera c's burst in round 0 of row 0, 0 otherwise
=============  =====================================================================================

Blank lines carry the same ``isp_tdest``, ``isp_tlast`` and ``isp_tuser`` as
stored ones. Each word read from a line bank has its parity checked. An error
increments ``PAR_ERR[c]`` and sets the ``parity`` interrupt bit, and the word is
sent unchanged.

AXI4-Lite slave
===============

The slave takes one write and one read at a time, and the two channels are
independent. For a write, the master may present the address and the data in
either order and holds each until it is accepted. The slave accepts each of
them once, answers with OKAY when it has both, and accepts no new address or
data until the response has been taken. For a read, the slave accepts the address,
answers with the data and OKAY, and takes no new read until the data have been
taken. A read of an address with no register returns 0, and a write to it, or
to a read-only register, changes nothing. A read of a plain read-write register
that follows the response of a write to it returns the written value.
``axi_irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, registered, so it follows
them one cycle later.

Register map
============

All registers are 32 bits. Offsets are byte addresses. The per-camera registers
of camera c are at the offsets given plus 0x20 x c or 0x10 x c.

================  ===================  ======  ==========  ==========================================================
Offset            Name                 Access  Reset       Fields
================  ===================  ======  ==========  ==========================================================
0x000             ``ID``               RO      0x43434131  Identifier ("CCA1" in ASCII)
0x004             ``CTRL``             RW      0           0 ``run``, 1 ``mode`` (0 A, 1 B), 15:8 ``cam_en[7:0]``
0x008             ``STATUS``           RO      0           0 ``mode_now``, 1 ``switching``, 2 ``merger_busy``, 3
                                                           ``armed``
0x00C             ``FRAME_HEIGHT``     RW      1536        10:0 active lines per frame, 0 acts as 1
0x010             ``LINE_DELAY``       RW      0           2c+1:2c line delay of camera c, 3 acts as 2
0x014             ``ROW_TIMEOUT``      RW      22000       23:0 core_clk cycles
0x018             ``IRQ_STATUS``       RW1C    0           0 ``parity``, 1 ``len_err``, 2 ``height_err``, 3
                                                           ``timeout``, 4 ``store_done``, 5 ``ts_lost``, 6
                                                           ``start_late``
0x01C             ``IRQ_ENABLE``       RW      0           the bits of ``IRQ_STATUS``
0x020             ``STORE_STATUS``     RO      0           bit c: store bank of camera c's last complete embedded
                                                           line
0x040             ``PERIOD_NS``        RW      16666666    frame period, integer ns
0x044             ``PERIOD_FRAC``      RW      0xAAAAAAAB  frame period, fraction of a ns in units of 2^-32
0x048             ``KP``               RW      0x4000      15:0 proportional gain, unsigned Q0.16
0x04C             ``KI``               RW      0x0800      15:0 integral gain, unsigned Q0.16
0x050             ``TRIM_LIMIT``       RW      100000      30:0 trim and integrator limit, ns
0x054             ``FSYNC_WIDTH``      RW      100         15:0 pulse width in ts_clk cycles, 0 acts as 1
0x058             ``START_LO``         RW      0           start time, bits 31:0, ns
0x05C             ``START_HI``         RW      0           start time, bits 63:32
0x060             ``SERVO_CTRL``       WO      none        0 ``arm``, 1 ``disarm``, each acting when written as 1.
                                                           Reads 0
0x100 + 0x20 x c  ``TS_LO[c]``         RO      0           latest timestamp, bits 31:0. A read latches bits 63:32
                                                           into ``TS_HI[c]``
0x104 + 0x20 x c  ``TS_HI[c]``         RO      0           bits 63:32 as latched by the last read of ``TS_LO[c]``
0x108 + 0x20 x c  ``LEN_ERR[c]``       RW      0           15:0 wrong line lengths, saturating. A write clears
0x10C + 0x20 x c  ``PAR_ERR[c]``       RW      0           15:0 parity errors, saturating. A write clears
0x110 + 0x20 x c  ``FRAME_CNT[c]``     RW      0           15:0 starts of frame, wrapping. A write clears
0x114 + 0x20 x c  ``SCHED_OFFSET[c]``  RW      0           schedule offset, signed ns
0x118 + 0x20 x c  ``TRIM[c]``          RO      0           trim, signed ns
0x11C + 0x20 x c  ``SERVO_ERR[c]``     RO      0           servo error e, signed ns
0x200 + 0x10 x c  ``HEIGHT_ERR[c]``    RW      0           15:0 lines dropped past the frame height, saturating. A
                                                           write clears
0x204 + 0x10 x c  ``TIMEOUT_CNT[c]``   RW      0           15:0 row timeouts, saturating. A write clears
0x1000 to 0x1FFF  ``STORE``            RO      not reset   embedded store window
================  ===================  ======  ==========  ==========================================================

A write to a counter clears it to 0 whatever its data, as long as
``axi_wstrb`` is not 0. A saturating counter stops at 0xFFFF. A write of 1 to a
bit of ``IRQ_STATUS`` clears that bit, and a write of 0 leaves it.

Interrupt bits
--------------

================  ===================================================================================
Bit               Set by
================  ===================================================================================
``parity``        a parity error in a word read from a line bank
``len_err``       a line of wrong length, the embedded line included
``height_err``    a line dropped after ``FRAME_HEIGHT`` lines
``timeout``       a camera made absent by the row timeout
``store_done``    a camera's embedded line complete in the store
``ts_lost``       a trigger more than a period late, which disarms the servo, or a ts reset
``start_late``    an arm whose start time is not later than ``ts_time``
================  ===================================================================================

Status
------

``STATUS.mode_now`` is the mode whose PLL clock core_clk runs on.
``STATUS.switching`` is 1 from a change of ``CTRL.mode`` until the switch has
completed, within 16 pll_b cycles. During the switch ``isp_clk`` and
``axi_clk_out`` stay low for 2.1 to 5.4 ns between the old clock's last falling
edge and the new clock's first rising edge, and the AXI master stops with
``axi_clk_out``. ``STATUS.armed`` is the ts side's
armed state as last reported to the register file.

The ts side reports to the register file over one link. ``STATUS.armed`` and
the ``start_late`` and ``ts_lost`` bits show an arm, a disarm, a rejected arm or
a loss within 11 ts_clk cycles. ``TRIM[c]`` and ``SERVO_ERR[c]`` show a servo
update within 25 ts_clk cycles, also when all eight cameras update together.
After an accepted arm every camera is reported again, and camera c's report
reaches the register file within 67 ts_clk cycles, or 131 if servo updates
come during those reports.

Embedded store window
---------------------

A read in the window returns half of a stored 64-bit word. Address bit 11
selects the bank, bits 10:3 the word 32c + k (word k of camera c's embedded
line), and bit 2 the half (0 for bits 31:0, 1 for bits 63:32). A read waits
at most 9 core_clk cycles for a cycle without a store write. The store is not
cleared by reset.

Each camera's embedded line is written to the bank that ``STORE_STATUS`` bit c
does not name when the line's first word is written to the store. A line is
complete when its word 31 is written, zero words after a short line included
(Embedded line and timestamp). ``STORE_STATUS`` bit c is then set to that bank
and the ``store_done`` bit is set. The bit changes at no other time but a core
reset, which clears it, so the first complete line after a core reset is in
bank 1, the next in bank 0, and complete lines go on alternating. A line ended
by a new start of frame completes, with its zero words, before the new line
writes its first word.

An embedded line that an rx reset or a disable of the camera cuts short keeps
the words already written in the bank that ``STORE_STATUS`` bit c does not
name, and changes neither ``STORE_STATUS`` bit c nor ``store_done``. The next
line writes that same bank again. So after any embedded line, complete or cut
short, the bank that ``STORE_STATUS`` bit c names holds camera c's last
complete line. The named bank is next written by the first line that starts
after another line of camera c has completed. Software that reads the named
bank before camera c's next start of frame after ``store_done`` therefore
reads that line, however the lines after it end. With frames one frame period
apart this is one frame period less the embedded line (86 beats, about 1 us).

- A write to ``FRAME_CNT[c]`` moves no bank.
- Two or more cut-short lines in a row all write the unnamed bank, and the
  next complete line completes there.
- A core reset during an embedded line stops it, clears ``STORE_STATUS``, and
  leaves the store's contents as they are. Until camera c's next
  ``store_done`` the bank that ``STORE_STATUS`` bit c names (bank 0) holds no
  line of this reset.

Genlock and FSYNC
=================

The servo and the trigger generators run on ``ts_clk`` and sample ``ts_time``
at its rising edges. P is the frame period, ``PERIOD_NS`` + ``PERIOD_FRAC`` /
2^32 ns, and all times below carry a 64-bit integer part and a 32-bit
fraction. Comparisons with ``ts_time`` use the integer part. Each setting
(``PERIOD_NS``, ``PERIOD_FRAC``, ``KP``, ``KI``, ``TRIM_LIMIT``,
``FSYNC_WIDTH``, ``START_LO``, ``START_HI``, ``SCHED_OFFSET[c]``) and each write
of ``SERVO_CTRL`` reaches the ts side in order of writing, within 7 ts_clk
cycles of the write's response. Such a write is accepted only once the link can
take it, so it waits behind the previous one, and after a reset until all
settings have been sent again.

Arm and disarm
--------------

Software writes ``START_LO`` and ``START_HI`` and then writes ``SERVO_CTRL.arm``
as 1. When the arm arrives, the ts side compares START with ``ts_time``. If
START > ``ts_time``, it sets the schedule S to START with a zero fraction, each
trigger time T_c to START + ``SCHED_OFFSET[c]``, all integrators I_c and trims
to 0, and becomes armed, and reports ``TRIM[c]`` and ``SERVO_ERR[c]`` of every
camera as 0, unless camera c's first update comes before its report. Otherwise the arm is rejected and the ``start_late`` interrupt bit
is set. The servo keeps its state, armed or disarmed, except that an update in
progress is abandoned. Writing
``SERVO_CTRL.disarm`` as 1 disarms the servo, also when ``arm`` is written as 1
in the same write. The servo is disarmed after reset.

While armed, S is the latest schedule instant not later than ``ts_time``, and it
advances by P whenever ``ts_time`` >= S + P.

Triggers
--------

While armed, trigger generator c acts when ``ts_time`` >= T_c. If ``ts_time`` >=
T_c + ``PERIOD_NS`` at that moment (the time was stepped, or the start lay long
past), it does not fire. Instead the whole servo disarms and the ``ts_lost``
interrupt bit is set, so no burst of catch-up pulses is sent. Otherwise
``fsync[c]`` goes high for ``FSYNC_WIDTH`` ts_clk cycles and T_c advances to
T_c + P - trim_c, keeping its fraction. The latency from the ``ts_time``
sample to the rising edge of ``fsync[c]`` is fixed, the same for all cameras, and
at most 2 ts_clk cycles. No pulse starts while disarmed, and whether a pulse in
progress at a disarm is finished or cut short is not specified.

Servo update
------------

Each camera timestamp t_c that reaches the servo while it is armed updates
camera c. Timestamps that arrive while it is disarmed are ignored. With P_int
= ``PERIOD_NS`` and S_int the integer part of S when the update is made:

#. e = t_c - ``SCHED_OFFSET[c]`` - S_int, computed with 64 bits.
#. If e >= P_int / 2, then e = e - P_int. Otherwise, if e < -(P_int / 2), then
   e = e + P_int. (P_int / 2 rounds down.)
#. e is saturated to a signed 32-bit value, and ``SERVO_ERR[c]`` = e.
#. I_c = sat(I_c + ((``KI`` x e) >>> 16)).
#. trim_c = sat(((``KP`` x e) >>> 16) + I_c), and ``TRIM[c]`` = trim_c.

sat() saturates to plus or minus ``TRIM_LIMIT``, and >>> is an arithmetic shift,
which rounds toward minus infinity. One arithmetic unit serves the cameras in
turn, and each update uses only its own camera's state, so the order does not
change the results. A trim applies to all later trigger periods of its camera
until the next update. ``SCHED_OFFSET[c]`` sets the trigger time only at an arm,
and later changes act through the servo error.

Resets at the ports
===================

Each reset must be held low for at least its minimum length, given in the
*Capture aligner specification*, section Resets. No port accepts a transfer
while the logic behind it is in reset.

``rst_n``
---------

While ``rst_n`` is low, ``isp_clk`` and ``axi_clk_out`` stop low after a full
high phase, with no short pulse. From at most 32 pll_b cycles after ``rst_n``
falls, its minimum length, until its release, ``cam_tready``, ``isp_tvalid``,
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
``axi_rvalid`` and ``axi_irq`` are low. A beat or access taken before then is
cleared by the reset. ``fsync`` is not affected, and no
phantom timestamp or setting reaches the ts side.

After release, ``isp_clk`` and ``axi_clk_out`` restart in mode A and all
registers hold their reset values. From the eighth rising edge of ``axi_clk_out``
after it restarts at the latest, the AXI4-Lite slave is out of reset, and an
access presented at that edge is accepted as in normal operation. An earlier
access waits with the ready outputs low and is accepted once the slave is out
of reset, which can be as early as the fourth edge. ``cam_tready`` rises once both
sides of the FIFO are out of reset, and the first accepted beat is handled as
any other. ``isp_tvalid`` stays low until the first output frame, which needs
``CTRL.run`` to be written as 1. The ts side stays armed. It runs on its
previous settings until the register file has sent all settings again at their
reset values, and on those values after that. Every setting has been sent again
within 103 ts_clk cycles of the release, or 120 if software switches to mode B
meanwhile. ``STATUS.armed`` shows the ts side's state once it has been reported
again.

``rx_rst_n``
------------

While ``rx_rst_n`` is low, and until both sides of each FIFO are out of reset,
``cam_tready`` is low. Each camera's line in progress is dropped and its open
frame ends short, so the rows of the output frame in progress carry the lines
already stored and blank lines after them. After release each camera waits for
its next start of frame, and the first accepted beat is taken as any other.
The AXI4-Lite slave, the egress and ``fsync`` are not reset.

``ts_rst_n``
------------

While ``ts_rst_n`` is low, ``fsync`` is low. The servo is disarmed, and
``TRIM[c]``, ``SERVO_ERR[c]`` and ``STATUS.armed`` read 0 until the ts side
reports new values. They are cleared and the ``ts_lost`` interrupt bit is set
within 4 axi_clk cycles of the fall of ``ts_rst_n``. After release the register
file sends all settings again, within 115 ts_clk cycles, and settings written
later follow in order of writing. ``fsync`` stays
low until software arms the servo with a future start time. The AXI4-Lite slave,
the ingress and the egress are not reset, and a timestamp in flight is dropped,
never delivered twice.

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests that meet
     - Outcome
   * - Hardware sets an ``IRQ_STATUS`` bit in the cycle of a write of 1 to clear it
     - The bit stays set.
   * - A counter increments in the core_clk cycle of a write to it
     - The counter becomes 1.
   * - A new timestamp is latched in the cycle of a ``TS_LO[c]`` read
     - Order free. The read returns the low half of the old or the new timestamp, and ``TS_HI[c]`` latches the high half of the same timestamp.
   * - A read and a write of one register accepted in one cycle
     - Order free. The read returns the old or the new value.
   * - A read of ``STORE_STATUS``, ``STATUS``, ``TRIM[c]`` or ``SERVO_ERR[c]`` in the cycle of its update
     - Order free. The read returns the old or the new value.
   * - An AXI read of a store word that camera c is writing
     - Order free. The read returns the old or the new word. The word is in the bank that ``STORE_STATUS`` bit c does not name, because no write reaches the named bank.
   * - A read of ``STORE_STATUS`` in the cycle in which camera c's word 31 is written
     - Order free. The read returns the old bank or the new one, and either holds a complete line. The old bank is written by camera c's next line, which starts one frame period after the line just completed started, or at once if that line was ended early by a new start of frame.
   * - An rx reset or a disable of camera c during its embedded line, before word 31 is formed
     - The line is cut short. Its words already written stay in the bank that ``STORE_STATUS`` bit c does not name, and neither ``STORE_STATUS`` nor ``store_done`` changes. The next line writes the same bank.
   * - An rx reset or a disable of camera c after word 31 of its embedded line is formed and before it is written
     - Order free. The line completes, with ``STORE_STATUS`` and ``store_done`` as for any complete line, or is cut short. Either way the named bank holds a complete line.
   * - A write to ``FRAME_CNT[c]`` during camera c's embedded line
     - The counter is cleared, and the line goes on in its bank.
   * - The packer's write and the merger's read of one line bank in one cycle
     - The read takes the cycle and the write waits. The write guard keeps them on different slots, so the read returns the word of the line stored there.
   * - A write of ``CTRL.mode`` during a switch
     - Taken after the switch in progress has completed, as a further switch if the bit then differs from the mode reached. The final mode is that of the last write, and no short phase appears.
   * - ``rst_n`` asserted during a switch
     - The switch is abandoned, the clocks stop low, and the block restarts in mode A.
   * - A write of ``FRAME_HEIGHT`` during a frame
     - Order free for the frame in progress, which uses the old or the new value. Later frames use the new value.
   * - A write of ``ROW_TIMEOUT`` during a row's wait
     - Order free for that row. Later rows use the new value.
   * - A write of ``LINE_DELAY`` or ``CTRL.cam_en`` during an output frame
     - The merger uses the new values from the next output frame. The ingress follows ``cam_en`` at once, so a camera disabled during an output frame stops and, while another present camera still sends, times out as absent.
   * - ``CTRL.cam_en[c]`` changes from 0 to 1 while the merger still sends lines that camera c has stored for the output frame in progress
     - Camera c's open frame ends short at the re-enable, as at ``rx_rst_n``. Its rows in that output frame carry the lines already stored and blank lines after them, with every row's beat count and ``isp_tdest`` order as usual and no timeout. The line bank keeps the frame until the merger releases it at the end of the output frame. The parser and packer are cleared at once and wait for a start of frame, and a frame that starts before the release waits in the packer and goes out in a later output frame.
   * - A servo update of camera c in the ts_clk cycle of its trigger
     - Order free. T_c advances with the old or the new trim.
   * - A timestamp of camera c reaches the servo while a write of ``SCHED_OFFSET[c]`` is on its way to the ts side
     - Order free. The update uses the old or the new offset. A timestamp that reaches the servo 7 ts_clk cycles or more after the write's response uses the new offset.
   * - A timestamp of camera c reaches the servo in the ts_clk cycle in which an arm is accepted
     - If the servo was armed, the error is taken against S, ``SCHED_OFFSET[c]`` and ``PERIOD_NS`` as they were before the arm. The update is then applied after the arm has cleared the integrators and trims, as camera c's first update of the new arming, and ``SERVO_ERR[c]`` and ``TRIM[c]`` show it. If the servo was disarmed, the timestamp is ignored. A timestamp that reaches the servo in an earlier cycle is cleared by the arm, also while its update is in progress, and one in a later cycle is taken against the new schedule.
   * - A read of ``TRIM[c]``, ``SERVO_ERR[c]`` or ``STATUS.armed`` after ``rst_n`` alone, before the ts side reports again
     - Not specified. The ts side keeps its state, and the registers show it again from its next report of that camera. Software reads them after an update.
   * - A read of ``TRIM[c]`` or ``SERVO_ERR[c]`` after an arm, before camera c's first update
     - Order free until camera c's report after the arm has reached the register file (Status), then 0 or camera c's first update.
   * - Settings written while the ts side is in reset, or while the register file resends them
     - The settings are sent again after release, and later writes follow in order of writing.
