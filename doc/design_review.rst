==============================
Capture aligner design review
==============================

The plan was reviewed against the requirements before any design work. The
review worked concrete cases through it (area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards), recomputed its budgets, and kept only the
faults that it could show with a failing case. The plan was changed as stated
below, and no requirement was eased. The review confirmed that the area and
outline, the fit of the bank array, the pin counts per edge, the one-cycle
path from the registered TREADY to the bank enables (about 500 ps needed of
about 800 ps), the use of 6 of the skid buffer's 8 beats, the row time, the
store write rate and the switch time close as planned.

Each finding names the testbench run or flow run that covers it. The testbench
runs are those of the *Capture aligner specification*, section Verification.
The result column gives the outcome of the covering run: the testbench runs
under the whole sign-off on back-end run 19 (commit f52ad1a), the switching, scan
and reset simulations on the RTL and the final netlist of that layout, and the own
checks on it. The run records *First full pass to a routed database*, *Second
back-end pass*, *Third back-end pass*, *Hold repair at its causes* and *Clock
insertion with the extracted wires* give the history.

Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - 1
     - During a switch from A to B, core_clk stops for 3 to 5 ns while ``isp_tvalid`` stays high. An ISP on any other clock takes the held beat several times, and after the switch the egress and TREADY cross unsynchronized.
     - high
     - core_clk is forwarded on ``isp_clk`` on the east edge, the ISP is specified as clocked by it, and the egress is timed against it.
     - Switching testbench with an ISP model clocked by ``isp_clk``, every beat checked across 20 switches, on the RTL and the final netlist
     - Passes: 140 switches on the RTL and 100 on the final netlist, no beat lost or repeated; ``workload_b`` passes
   * - 2
     - The 473 ps phase limit is 0.48 ps under pll_a's half period. At SS the ICG's rise and fall delays differ by about 8 ps, so every mode A cycle at the root shows about 466 to 468 ps, with or without a switch.
     - high
     - The gate, the OR and the root test mux use LVT cells sized so that their rise and fall delays cancel, and the phase is measured at the root test mux output. A phase below 473 ps is a listed miss with its figure.
     - Switching testbench on the RTL and the final netlist, and the phase script on the final timing at every corner
     - Met on back-end run 19: with the extracted wires the phase script gives 473.29 ps from pll_a at SS, 473.13 at TT and 473.15 at FF, after the eco stage set the five cells of the pll_a path to masters found by a timer search (an RVT NOR3, an LVT NOR2xp67 root mux and a BUFx10 tree root buffer, which cut the spread between the early and the late arrivals). Run 18 missed by 0.04 ps at FF, and the first routed layout gave 458.25 ps. The zero-delay switching simulation gives 473.5 ps
   * - 3
     - A camera that loses one TUSER merges two frames. Its frame never ends, row 0 of the next frame is never released, the other seven packers stall at line 3, and their ``cam_tready`` stay low for about a frame, or the block deadlocks.
     - high
     - The ``FRAME_HEIGHT`` register. A camera's frame ends at its next start of frame or after ``FRAME_HEIGHT`` lines, and further lines are dropped until the next start of frame and counted.
     - ``frame_errors`` (dropped TUSER, short and long frames)
     - Passes
   * - 4
     - A disabled camera's clock gate blocks its synchronous reset and FIFO flush. After ``rx_rst_n`` the read pointer keeps its old value, and on enable 11 stale beats are read as new data. The four-state simulation shows unknown values.
     - high
     - The camera's gate is also enabled by the domain's reset and by the camera's flush. FIFO read sides and their synchronizers run on the ungated clock.
     - ``enables`` (reset with a camera disabled, then enabled in mid-traffic) and the four-state reset simulation
     - Passes; the four-state reset simulation passes on the RTL and the placed netlist
   * - 5
     - A reset of one end of a toggle handshake makes a phantom transfer. After ``rst_n`` alone the cleared request toggle looks like a new timestamp, and the servo saturates that camera's trim. After ``ts_rst_n`` the ts side runs on cleared settings while the registers still show the old ones.
     - high
     - A reset of either end resets both ends through synchronizers. The register file sends all servo and trigger settings again after a reset.
     - ``reset_each`` (each reset alone in mid-traffic, then timestamps, trims and FSYNC)
     - Passes
   * - 6
     - The reset synchronizers are on the scan chains and fire their clears during shift, so the asynchronously cleared flops lose their chain bits.
     - high
     - In test mode a mux replaces each reset synchronizer's output with its reset port, and the resets are held high in shift.
     - Scan shift simulation through every chain on the final netlist
     - Passes on the final netlist: all 16 chains of 848 and 849 flops shift a pattern intact
   * - 7
     - core_clk insertion cannot meet 350 ps from a corner root with a central tap in RVT (its floor is about 365 ps), and the egress output budget fails first, above about 339 ps.
     - high
     - LVT clock cells and no central tap. The trunk runs east along the south band, feeds each channel from below, and branches north through the west region. The banks are flipped so that their clock and control pins face the south band, and the bank interfaces sit at the channel bottoms.
     - Insertion delay and skew script in both modes at every corner on the final layout
     - Passes on the final layout: core_clk 275.1 ps insertion and 62.9 ps skew at SS, axi_clk 300.8 ps and 22.4 ps (364 ps and 125 ps on the first routed layout, before the bank gates moved up the tree)
   * - 8
     - The servo aligns exposure start, so cameras with unequal exposure times (0.2 ms against 4.0 ms, for example) deliver lines milliseconds apart, far beyond the line banks, and lose data every frame.
     - high
     - A per-camera schedule offset (``SCHED_OFFSET``), set by software, and an arrival window stated in the specification.
     - ``delays_window`` (unequal offsets inside and beyond the window)
     - Passes
   * - 9
     - The mode bit had a synchronous reset, but core_clk and axi_clk stop during ``rst_n``, so on release the switch reads a stale mode (B, or unknown at power-up) and makes a spurious switch.
     - high
     - The mode bit, the port handshakes and the handshake flops of each crossing are cleared asynchronously by their reset.
     - ``reset_mode_b`` and the four-state reset simulation
     - Passes
   * - 10
     - With a line delay of 2 the only slack was the horizontal blanking. A camera that leads by 1,650 cycles (0.15 line) stalls for about 340 cycles and drops ``cam_tready``.
     - medium
     - Each bank is a 2,048-word ring with line n at word 640n mod 2048, which raises the margin to about 3,200 cycles. The specification states the window.
     - ``delays_window`` (delay 2 with a camera offset near the window)
     - Passes
   * - 11
     - A schedule advanced by a whole number of nanoseconds drifts 20 ns a second from a 60 Hz grid, 0.7 ms over ten hours.
     - medium
     - The schedule and the frame period carry a 32-bit fraction.
     - ``servo`` (the schedule against the model over many frames)
     - Passes
   * - 12
     - The 1.0 mW budget of a store bank holds only if its clock is gated. Its Liberty charges 1.345 pJ an edge, so a free-running clock draws about 3 mW.
     - medium
     - Each store bank and each line bank has a clock gate enabled by its accesses.
     - Sign-off power and IR runs with the activity of ``workload_a``
     - Passes on the final layout: 46.65 mW with the workload's activity, static drop 2.26% on VDD and 2.42% on VSS
   * - 13
     - The plan gave 750 flops a chain, which does not match its own 11,000 flops (688 a chain).
     - low
     - The chain length comes from the trial synthesis count, with 16 chains within 5% of their mean.
     - Scan balance script in CI
     - Passes: 16 chains of 848 and 849 flops, 0.1% from their mean

Findings on the refined design
==============================

A second reading of the plan and the requirements found the five cases below,
in the frame boundaries, the resets, the triggers and the enables. Each held
against the plan and was fixed as stated.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - S1
     - One lost start of frame on one camera stalls the other seven cameras, and later rows join lines of different frames.
     - high
     - The row timeout. A camera that holds a row up for ``ROW_TIMEOUT`` cycles becomes absent for the rest of the output frame and sends blank lines. A camera that never opened a frame is simply absent, and one whose frame was open is drained until its frame ends.
     - ``lost_frame``
     - Passes
   * - S2
     - In mode B, when the frame height is not a multiple of 16, a new frame overwrites lines of the previous frame that the merger has not yet read.
     - high
     - Before the first word of a new frame the packer waits until the merger has released the camera's previous frame, so a bank holds lines of one frame at a time.
     - ``lost_frame`` (frame height not a multiple of 16 with a lagging camera)
     - Passes
   * - S3
     - Asserting ``rst_n`` can send short clock pulses to the ISP and the AXI4-Lite master.
     - high
     - The assertion of ``rst_n`` is synchronized into the PLL domains, each gate stops only with the divider output low, and the asynchronous clears are applied after both clocks have stopped.
     - ``reset_mode_b`` and ``reset_all``
     - Passes; the testbench checks that both forwarded clocks stop low with no phase under 472.5 ps
   * - S4
     - After ``ts_rst_n`` late in operation, the triggers would restart from a schedule instant long past and send a burst of catch-up pulses.
     - medium
     - The servo is disarmed by ``ts_rst_n``, an arm with a start time in the past is rejected, and a trigger more than a period late disarms the servo instead of firing.
     - ``servo`` (arm with a past start, ``ts_rst_n`` late in operation)
     - Passes
   * - S5
     - A disabled camera's FIFO keeps an old start of frame and delivers it when the camera is enabled.
     - medium
     - While a camera is disabled, its FIFO's ungated read side discards every entry, and the camera's parser and packer are flushed on enable.
     - ``enables``
     - Passes

Cases settled after the RTL freeze
==================================

The three cases below were settled after the RTL freeze, on the RTL of commit
20f7f48. Each outcome is written in the specification or in the *Capture aligner
interface*, section Concurrent requests, and in the reference model, and a directed
run covers it. C1 and C3 needed an RTL change after the freeze, made in commit
afd823c. Their results come from the sign-off's testbench runs and the shared-edge
check of the specification, section Verification, on that RTL. The result of C2
comes from the same runs on the RTL of commit 20f7f48.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - C1
     - A core_clk register that an axi_clk register reads changes at a rising edge that core_clk and axi_clk share. Zero-delay simulation gives the axi_clk register the new value and the built tree the old one, and the equivalence check cannot tell them apart.
     - medium
     - The rule and the seven registers are in the specification, section Transfers from core_clk to axi_clk. Commit afd823c changes the RTL after the freeze: the five copies in the register file, ``store_rd_done`` and ``store_rd_data`` load only at core_clk edges at which axi_clk falls. A store read whose word would be taken at a shared edge takes it one core_clk cycle later.
     - Shared-edge check (``core_axi_edge_check`` in every testbench run)
     - Passes in all 12 runs, ``workload_a`` to ``lost_frame``, and the sign-off's 12 testbench runs pass. On the frozen RTL the check fails in ``workload_a``, ``enables`` and ``store_parity`` (the runs tried again), with each of the seven registers in at least one of them
   * - C2
     - A camera timestamp reaches the servo in the ts_clk cycle in which a re-arm is accepted. Its error is taken against the old schedule and applied after the integrators clear.
     - low
     - None in the RTL. Its behaviour is kept as the specified outcome and the model's ``arm_with_stamp``: the update counts as the camera's first one of the new arming.
     - ``servo`` (16 re-arms, each one axi_clk cycle later against the timestamp)
     - Passes: 4 of the 16 steps meet the arm in one ts_clk cycle. The servo's surviving camera-register mutant, applied by hand, fails it
   * - C3
     - A camera is enabled again while the merger sends its stored lines of the output frame in progress. The re-enable clears the line bank's frame state at once, so the camera's next row waits for the row timeout and goes out blank. If the camera's next frame has stored enough lines by then, the row carries a line of that frame without any mark, and the release at the end of the output frame drops that frame, whose rows in the next output frame go out blank after a row timeout.
     - medium
     - The outcome is written in the interface: the frame ends short, as at ``rx_rst_n``, and the bank keeps it until the merger releases it. Commit afd823c changes the RTL after the freeze: a re-enable no longer clears the line bank. The packer drops the word it holds and sends an end of frame through the bank's write queue, so the merger sends the stored lines and blank rows and releases the frame as usual.
     - ``enables`` (camera 3 disabled and enabled in row 1 with all three lines stored and its next frame at once, then cameras 1 and 5 with two of three lines stored, camera 1 in its line 2 and camera 5's next frame waiting in the packer)
     - Passes, in the sign-off's testbench run and in the shared-edge check. Row 2 follows row 1 at once (within 1 ns), blank for cameras 1 and 5, and no camera times out. A copy of the RTL whose packer ignores the re-enable, so that no end of frame is sent, passes the first case and fails the second, with row 2 held 18.7 us for the row timeout. On the frozen RTL the first case fails, as camera 3's row 2 carries other data than its stored line 2

Store bank rule of release 1.1
==============================

Release 1.1 changes one rule: a camera's embedded line is written to the bank that
``STORE_STATUS`` bit c does not name (*Capture aligner interface*, section
Embedded store window). Before the RTL, model and testbench were patched, the rule
as first written in the interface, the specification and the RTL change were given
to a reviewer who had only those three. The reviewer worked through complete lines
after a core reset, rx resets and disables at the first, a middle and the last word,
``FRAME_CNT`` writes, a core reset in mid-line, two cut lines in a row, short lines
ended by TLAST or by a new TUSER, and the store port's concurrent requests. The
faults below came out of that reading. Each was fixed in the documents before the
patch, and the RTL change was kept as reviewed. The results come from the recording
sign-off run of release 1.1 on the ECO layout (*Release 1.1* run record).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - S1
     - The specification's Store slots section and its memory table still gave the frame parity as the bank select. A model written from them puts the third line of "complete, cut by an rx reset, complete" into the bank that ``STORE_STATUS`` names.
     - medium
     - Store slots and the memory table now give the new rule, and the store's buffer as one word a camera, which the 9-cycle bound counts.
     - Reading of the specification against the patched RTL
     - Done
   * - S2
     - Core reset, then camera c's first line cut by an rx reset at word 10, then two complete lines. The interface said the first line after the reset writes bank 1 and the second bank 0, which puts the first complete line in bank 0. The RTL puts it in bank 1.
     - medium
     - The interface counts complete lines: the first complete line after a core reset is in bank 1.
     - Reading of the interface. ``store_parity`` checks the first complete line after the run's core reset in bank 1 and the bank after each of its six cuts, but no run cuts the first line after a core reset
     - Done in the text; the cut first line is not run
   * - S3
     - A line ended early by a new TUSER counts as complete once its zero words are written, and the next line starts a few beats later in the bank named before. "Software has one frame time after ``store_done``" then promised up to 80 beats more than the block gives, and "frame time" was not defined.
     - medium
     - The interface states the window in events: the named bank is next written by the first line that starts after another line of the camera has completed, which is one frame period less the embedded line when frames come one period apart.
     - ``frame_errors`` (``store_backlog``: a short line padded while the next frame waits in the FIFO)
     - Passes in the sign-off's testbench runs on the patched RTL
   * - S4
     - "The bank that ``STORE_STATUS`` does not name at the line's first word" can be read as at the start of frame, which for a line ended by a new TUSER comes before that line's zero words are written.
     - low
     - The interface says when the first word is written to the store, and that a line ended by a new start of frame completes before the new line writes.
     - Reading of the interface
     - Done
   * - S5
     - Word 31 already formed, in the store's buffer or the parser's output register, when an rx reset or a disable comes. The line may then complete after the reset, and "a cut line changes neither ``STORE_STATUS`` nor ``store_done``" left the testbench without an expected outcome.
     - low
     - A row of the table of concurrent requests makes that case order free: the line completes, or it is cut, and either way the named bank holds a complete line.
     - ``store_parity`` cuts once words 0 to 30 are written and word 31 is not yet formed, which is the cut case. No run places the cut between word 31's forming and its write
     - The cut case passes; the order-free case is not run
   * - S6
     - The word's bank comes from the store's copy of ``STORE_STATUS`` as it wins the port. Word 31 of camera c granted in cycle t is written at the end of t+1, and the next line's word 0 can be granted in t+2 at the earliest. Had the bit been updated a cycle after the write, word 0 of the next line would overwrite the line that has just become named.
     - high if wrong
     - None needed: the RTL updates the bit at the edge that writes word 31, so the word granted in t+2 already sees it. The specification's Store slots section now states this timing.
     - ``frame_errors`` (``store_backlog``), and the named-bank reads of ``store_parity``
     - Passes in the sign-off's testbench runs on the patched RTL, and on the synthesized and ECO netlists (gatesim)
   * - S7
     - The table of concurrent requests named "the parser's word" for a store read that meets a write, without the camera or the bank.
     - low
     - The row now names a store word that camera c is writing, which is in the bank that ``STORE_STATUS`` bit c does not name.
     - Reading of the interface
     - Done

Power and area recovery of release 1.2
======================================

Before release 1.2's layout was settled, a reviewer who had no part in the plan was given the
requirements, the specification with its plan of the change (*Power and area recovery*), the
RTL change and the back-end changes, and hunted faults in ordinary operation, at the resets,
the clock switch and scan entry and exit, and against the insertion, phase, skew and hold
budgets. The reviewer ran no flow or simulation, and read the layouts of back-end runs 22
and 23 and their own checks. The reviewer found the RTL change sound in every unit, the
registers whose values changed in idle cycles unread there, every gate's reset in its enable,
no partial pulse at the clock switch, and every gate open in shift. The findings are below,
with the run that settled each (*Release 1.2* run record). Rows P10 and P11 were found later,
by the first release run and by the phase check on run 32, and not by the reviewer.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - P1
     - core_clk insertion at SS: the plan said the tree kept its structure and its 5.7 ps of margin, but run 22 measured 359.6 ps in func_a and 351.0 ps in func_b, with the latest sinks behind the egress bus gates at the east end. A gate balanced as a leaf puts its own delay, and the buffers below it, on top of a leaf's arrival.
     - high
     - Group gates take slvt masters sized by their fanout before the tree, so most drive their registers as a leaf would, and the tree's leaves hold at most 40 registers within 60 um. A phase search chose a stronger switch gate and root mux. Moving the gates that still had buffers below them up a level, as the bank gates are moved, added 8,000 hold cells on run 25 and was taken out.
     - Insertion and skew check at SS, TT and FF in both functional modes
     - Passes on run 31: 333.5 ps at SS in func_a and 326.3 ps in func_b, skew 28.6 ps; on run 33 (the release layout): 339.8 and 333.2 ps, skew 44.3 ps
   * - P2
     - axi_clk insertion at SS rose from 363.0 to 407.1 ps on run 22, with the latest sink behind the gate of ``frame_height``, leaving 12.9 ps to the 420 ps limit. The plan did not say so.
     - medium
     - The same gate sizing and tree settings as P1.
     - Insertion and skew check
     - Passes on run 31: 391.7 ps at SS; run 33: 397.4 ps
   * - P3
     - Cell area: run 22 summed to 9,189.8 um2, over the 9,100 um2 goal. The plan left out the tree's growth (427 to 1,078 buffers, 20 to 355 gates) and the hold cells that the registers without feedback muxes need.
     - high
     - The gates sized to drive their registers took most of the buffers below them out, and the trees met in shift took hold cells out (run 31: 9,056.8 um2; run 33: 9,027.0 um2).
     - Sign-off ``cell_area_um2`` and its goal
     - Run 31: 9,056.8 um2 and run 33: 9,027.0 um2, within the goal
   * - P4
     - The power estimate left out the tree above the gates, which always runs, while clock buffers grew from 427 to over 1,000 and clock wire from 19.5 to 35 mm.
     - medium
     - Sign-off power was run on the gated layout before going on: 35.31 mW on run 22.
     - Sign-off power with ``workload_a``
     - 35.31 mW on run 22, 35.62 mW on run 31 and 35.10 mW on run 33
   * - P5
     - The shift delay chains were sized at FF only and in rvt, which slows more than the slvt tree from FF to SS. On run 23 input ports into the receive FIFO missed hold in shift at the tree stage by up to 86 ps at SS, and core to receive paths could turn short.
     - medium
     - The chains are slvt, like the tree's buffers, so that they track it over the corners.
     - Sign-off shift hold at SS and FF, and the hold census
     - Runs 31 and 33 meet hold in shift at SS and FF; 635 and 433 hold cells are short in shift only (census)
   * - P6
     - The chain's first flop was the nearest core_clk flop, which can sit behind a gate and so come late against ``scan_clk``'s mean arrival.
     - low
     - The first flop is the nearest core_clk flop that no gate clocks.
     - Scan shift simulation, shift hold at the scan ports
     - The scan shift simulation passes on the final netlists of runs 31 and 33, and crossings passes in their release runs
   * - P7
     - The outline's rule is the specification's, but the floorplan check measures the placed layout, and the south band's guard moved from 50 to 45 um without a reason. The Floorplan section and the Budgets table still gave the old outline, and the pin orders change for both neighbours.
     - low
     - The specification gives the rule's trigger (a netlist under 53% of the core), the new outline, band and west region. The band guard's reason is in the floorplan settings. The pin tables are written again from the final layout and the integration notes give the new pins.
     - Floorplan and scan check, pin check
     - The pin check passes on runs 31 and 33 with all 492 ports
   * - P8
     - The rule for core_clk registers read at a shared edge (*Transfers from core_clk to axi_clk*) said nothing of gate enables, which a gate's latch takes at the edge as a register would. ``store_rd_done`` reaches the enable of the gate of ``axi_rdata``.
     - low
     - The specification now counts gate enables on axi_clk in the fan-in. ``store_rd_done`` is already on the list.
     - ``core_axi_edge_check`` in every testbench run
     - Passes (sign-off bench on the gated RTL)
   * - P9
     - The plan's power split added the macros' 28.97 mW to 20.46 mW for the standard cells, which is 49.43 mW against the 46.46 mW total, and said the adder was per macro in total.
     - low
     - The specification splits the total into the macros' Liberty power, leakage and adder (3.0 mW a line bank, 1.0 mW a store bank) and 17.49 mW of standard cells.
     - Reading of the specification
     - Done
   * - P10
     - Found by the release run of commit 685ca9b, not by the review: the ingress FIFO's entries, each written under its own gate, and the line bank's write queue, with gates for its head and tail, were unpacked arrays, which elaborate as memories whose write ports have different clocks. The rtl check then stopped before it compared (``$mem_v2`` in no Liberty file), so the gated RTL had no rtl check.
     - high
     - Each FIFO entry is a register of its own in the generate loop, read through a packed vector, and the queue is a packed array (commit 1c74ada). The crossing rule names the entries' registers.
     - Sign-off rtl and crossings; the lockstep bench against release 1.1
     - Run 32: rtl 7 of 7, crossings 13 of 13, lockstep 0 mismatches on 3 seeds; run 33: rtl 7 of 7 and crossings 13 of 13 in its recording run and both its release runs
   * - P11
     - Found by the phase check on run 32, not by the review: the repair put an HB1xp67 on ``test_mode`` beside the switch NOR3, whose held arc gives the NOR3's output its late slew in the timer, and the phase at the root fell to 472.13 ps at SS.
     - medium
     - The eco stage finds that buffer by its place and gives it a BUFx4f, chosen by the phase search on run 32's wires.
     - Root phase check at SS, TT and FF
     - Run 33: 473.23, 473.25 and 473.25 ps

Spare cells of release 1.3
==========================

Before release 1.3's layout was settled, a reviewer who had no part in the plan was given the
requirements, the specification with its plan (*Spare cells and metal-only changes*) and the
flow changes, and hunted faults in ordinary operation, at the resets, the clock switch and scan
entry and exit, and against the phase, chain, pin, spread and area budgets. The reviewer read
back-end run 34's layouts, ran the spare check and the phase check on them, recomputed the
count, area and spread distance from the kit's LEF and Liberty, and ran a small equivalence
case with tied spare flops and gates, which passed. The findings are below, with the run that
settled each (*Release 1.3 layout* run record).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - The plan centred M8 for the IR drop and said that the pins stayed because M9 did. The hand-off abstract makes every M8 and M9 strap a supply pin, so on run 34 all ten VSS M8 pin shapes stood 8.80 um higher than in release 1.2's LEF, and release 1.3 would not drop in. No check compares the supply pins.
     - high
     - M8 stays at release 1.2's offset (run 36 on). Run 34's sign-off also measured 3.02% on VDD with M8 centred, over the limit, at a clock buffer that the move left 22 um from its pair.
     - The drop-in check in the hand-off checks (every signal and supply pin shape against release 1.2's abstract) and sign-off ir
     - Run 43's abstract equals release 1.2's, and the drop-in check passes 12 of 12 items
   * - R2
     - The clock stage packs the clock switch and the flops that the pll pins clock at the southwest corner, but the placement stage placed the switch's group where those flops stood during global placement. On run 34, 25 switch flops were 51.5 to 58.3 um from the nearest group, and the spare check failed its spread on the final layout.
     - medium
     - The placement stage takes the switch's cells and the flops that the pll pins clock at the corner, as the clock stage will place them.
     - Spare check on the placed design in CI and on the final layout
     - Run 37: every register within 28.3 um of each kind on the final layout
   * - R3
     - The spread rule is per kind, but the placement measured to group centres. A group is 8.59 um wide, so on run 34 the tie cells of the nearest group were 32.8 um from a register while its centre was 28.9 um away. The placement stage never read the limit.
     - medium
     - 14 reach groups, each placed against the groups already placed; kinds with one cell in the middle of the group and the pairs on either side; the placement stage measures each kind's cells and stops beyond the limit.
     - Spare check on the placed design and the final layout
     - Run 37: 26.8 um at most on the placed design, 28.3 um on the final layout
   * - R4
     - The spread distance took about 25 ps for the spare and an x1 driver on the leg out. The kit's SS Liberty gives 44 ps for ``AO22x1`` and 40 ps for ``XOR2x1`` at a light load, and a third of the block's cells are xp5, for which a 30 um leg adds 66 ps. A mux2 at 30 um behind an xp5 driver costs 137 ps, not 95.
     - medium
     - The specification derives the detour of each kind at 30 um with x1 and xp5 drivers from Liberty (63 to 137 ps) and sets it against sign-off's setup slack: on run 34, 50 of 28,060 func_a endpoints at SS have less than 137 ps. A fix there takes the group's buffer for the leg out, or a nearer group.
     - Reading of the specification
     - Done
   * - R5
     - The plan listed the clock switch among the reset flop's uses. A switch flop is clocked from the pll pin's buffer ahead of the switch gate, whose load sets the root phase; 16 spare flop clocks hung on that net took the phase on run 34 from 473.11 to 472.75 ps at SS.
     - medium
     - The clock switch is not a metal-only fix on this base; the specification says so, and the reset flop serves FIFO pointers, handshakes and reset synchronizers.
     - Reading of the specification; root phase check
     - Done
   * - R6
     - A used reset flop cannot join a chain as the plan said, because ``DFFASRHQNx1`` has no scan input, and the *Cells and scan* section still said every flop but the switch's is on a chain.
     - low
     - A used reset flop is scanned as the function's reset registers are, through the group's mux2 with an inverter; *Cells and scan* names the unused spare flops.
     - Scan shift simulation on the patched chain table, with the first change
     - Open until the first change
   * - R7
     - The plan joined a used spare flop to the chain hop next to it, but the nearest hop can hang on another tree: next to group 05 the nearest chain flops are camera 4's FIFO entries on rx_clk, and a core_clk flop joined there crosses trees without a lockup latch.
     - low
     - A used spare flop joins the nearest hop whose two flops hang on its own tree.
     - Scan shift simulation and the chain check on the patched layout, with the first change
     - Open until the first change
   * - R8
     - The goals had no margin: the area goal equalled the plan's own outcome, and the power goal stood 4.9 uW above release 1.2's figure, while two layouts of one RTL differed by 0.51 mW.
     - low
     - The goals may not rise above release 1.2's figures plus the spares' area and leakage, so the power goal stays at 35.10 mW. The area goal follows the plan of 58 groups (9,075 um2); both are judged by the release run, and a miss stays listed.
     - Sign-off goals
     - Run 38 missed the power goal (35.124 mW); run 43, with lvt leaf buffers where the insertion has room, meets both (35.075 mW, 8,973.2 um2) in its recording run

Merger, ingress and link repair of release 1.4
==============================================

Before release 1.4's layout was settled, a reviewer who had no part in the plan was given the
requirements and the changed passages of the specification, the interface and the integration
notes (the merger's rules, the reset scheme with its latencies, the FIFO depths), and worked
cases at the line and frame level, reset sequences of one domain alone and the clock switch
through them by hand. No simulation was run for the review. The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - M1
     - Software writes CTRL as 0 (run 0, every camera disabled) during row 700 and waits for ``STATUS.merger_busy`` to fall. No camera holds line 700 and none has ended its frame, so the row timeout never starts and the merger waits, with no timeout interrupt. A single enabled camera whose link drops does the same.
     - high
     - None in this repair, which adds no rule. The interface now states that the output frame waits until a present camera ends its frame (next start of frame, rx reset, re-enable), and the concurrency row on a disable says that it times out only while another camera still sends.
     - Not covered by a test
     - Open
   * - M2
     - Camera 0's frame ends at an rx reset before its line 0, while cameras 1 to 7 start 2,000 cycles later. The frame of 0 lines opens at once, starts the output frame, and as an ended frame starts row 0's timeout, so cameras 1 to 7, which hold line 0 only at about 22,600 cycles, time out and their frames are drained.
     - medium
     - Fixed in release 1.5: a frame of 0 lines starts the count only ``ROW_TIMEOUT`` cycles after it, or when a camera comes to hold its line (interface, *Output frames*).
     - ``empty_frame_timeout`` (after ``delays_window``)
     - Passes on release 1.5; failed on release 1.4
   * - M3
     - Camera 7 is enabled during an output frame that did not take it. "A frame of a camera whose cam_en bit is 0 is drained" reads either as the live bit, so the frame is kept and later starts an output frame alone, or as the output frame's copy, so it is drained.
     - medium
     - The interface now states the copy: while an output frame is in progress, a frame of a camera outside its ``CTRL.cam_en`` is drained, and a frame that a camera of the output frame opens after its frame there has ended waits for the next one. This is what the RTL does.
     - Not covered by a test of its own
     - Text corrected
   * - M4
     - The clock stop at a switch from A to B would be 6.3 ns on ``isp_clk`` and 6.7 ns on ``axi_clk_out`` if side B's synchronizer could take the old enable at the third pll_b edge.
     - none
     - No fault: a change just before an edge that the first stage misses is taken at the next edge, so the synchronizer's uncertainty is one pll_b period, which the interface's 2.1 to 5.4 ns includes (3 to 4 pll_b periods, less half a pll_a period on ``isp_clk``). 1,600 switches of the RTL in simulation stayed inside it.
     - Switching simulation
     - No change
   * - M5
     - After ``rst_n`` software writes ``SCHED_OFFSET[c]`` at the eighth ``axi_clk_out`` edge, while the register file resends the settings. The interface said only that the write reaches the ts side within a bound of its response, and not that the write waits.
     - medium
     - The interface now states that a setting or ``SERVO_CTRL`` write is accepted only once the link can take it, behind the previous one and after a reset behind the resend, whose bounds the reset sections give.
     - Not covered by a test of its own
     - Text corrected
   * - M6
     - After an rx reset in line 500 the camera goes on with lines 500 to 1535. "The lines that follow are dropped, and each increments ``HEIGHT_ERR``" would count them, where Camera ingress discards them uncounted.
     - low
     - The height rule now applies only to lines after the ``FRAME_HEIGHT``-th, and an rx reset or re-enable refers to the discard rule of Camera ingress.
     - Not covered by a test of its own
     - Text corrected
   * - M7
     - With d(0) = 0 and d(1) = 2, "released once the reads of its last row are done" reads as camera 0's own last row (row 0) or the output frame's (row 2), and the release time differs by two rows.
     - low
     - The interface now says that each frame is released when the output frame ends, once the last row's reads of it are done.
     - Not covered by a test of its own
     - Text corrected
   * - M8
     - ``ts_rst_n`` pulses while ``rst_n`` is low and axi_clk is stopped. Whether ``ts_lost`` is set after the release, and when, is not stated.
     - low
     - Not examined in this repair.
     - ``reset_all`` runs the overlap without a ``ts_lost`` expectation
     - Open

Merger repair of release 1.5
============================

Before release 1.5's layout was settled, the changed passages of the interface (*Output frames*)
and the specification (*Arrival window*) and the merger's RTL were reviewed by a reader who had
no part in the repair. The review worked cases through the text and the RTL and ran short
directed simulations of its own on the RTL of the first form of the repair, which drained every
frame that an absent camera had started before its output frame ended. It also bounded the
merger's count of frames started and not yet taken at six (the bank's open frame, two entries
of its write queue, and three in the packer and the parser), against a 3-bit counter. It left
N6 open. N6 was then mended in the same release, and its first form (commit 5a1f2ba) was
reviewed in the same way, by a reader with no part in it, with directed simulations at the
sensor rate against the RTL and model from before the mend. That review found N7 to N10. The
second form (commit de48c8c) still drained the next frame of a camera leading by more than its
embedded line and line 0 (N11). Its third form, which held the frame until its line 1, was
reviewed in the same way and showed N12 to N15. N16 was found by reasoning and mended in
release 1.6. The first form of that mend (commit e4dee24), which took m from the largest line
delay present, was reviewed in the same way, with about 60 directed simulations at the sensor
rate, and showed N17 to N25. A second form of the N22 mend, which measured the line times in
the held camera's line bank, was reviewed in the same way with 43 directed simulations against
the RTL of commit b188897, and showed N26. N22 is mended in release 1.7. The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - N1
     - Frames end only at their next start of frame (mode B's 1,080 lines under the reset ``FRAME_HEIGHT`` of 1,536). Camera 5 stops after line 0 of one frame and times out. Its next frame starts before the output frame ends, because the others' frames end only at their own next start of frame, so it is drained too, and so is every later one (``TIMEOUT_CNT[5]`` 6 in six output frames).
     - high
     - An absent camera drains exactly one frame for the output frame, and its later frames are held for the next (interface, *Output frames*).
     - ``absent_camera_early_start`` (after ``reset_each``)
     - Passes; failed on the first form
   * - N2
     - Camera 3 is made absent with its frame started, is then disabled for one output frame, and is enabled again with ``CTRL.run`` 0. The first form forgot the owed frame at the end of the output frame without camera 3, so its frame of 0 lines started an output frame alone, and the other seven cameras timed out in the next.
     - medium
     - The owed frame stays owed until it is taken.
     - ``absent_camera_reenable`` (after ``servo``)
     - Passes; failed on the first form
   * - N3
     - Camera k sends only its start of frame and embedded line (frame n) beside two-line frames at full rate, and every camera's frame n+1 starts 20 us after the others' last beat. Camera k's frame n+1 opens 1.5 us before output frame 0 has taken its last row, and the rule of release 1.4 drained every frame that an absent camera opened before the output frame ended, so camera k lost frame n+1 as well and timed out again in output frame 2.
     - medium
     - As N1: only one frame is drained, and frame n+1 is held and leaves with the others'.
     - ``absent_camera_drain`` part 2 (after ``reset_all``)
     - Passes
   * - N4
     - A frame that ends at an rx reset inside line 0 stores no line, and the merger treats it as a frame of 0 lines, but the interface defined a frame of 0 lines only as one that ends before the first word of line 0.
     - low
     - The definition now covers every frame that ends before any of its lines is stored.
     - Not covered by a test of its own
     - Text corrected
   * - N5
     - "While only frames of 0 lines hold the row" used "hold" for frames that hold nothing, said "one timeout of their own" where the other cameras have up to twice ``ROW_TIMEOUT``, and did not say that the lead is counted for each row.
     - low
     - The timeout paragraph now states the lead, its end when a camera comes to hold its line, its repetition for each row, and the two timeouts.
     - ``empty_frame_timeout`` part 1 checks the two timeouts
     - Text corrected
   * - N6
     - A camera that has lost its start of frame, leads the others by more than its embedded line, and has frames that end at their next start of frame opens its next frame before each output frame ends. Having started no frame when it was made absent, it drains that one, and it is absent in every output frame until the lead or the frame height changes.
     - high
     - A frame that a camera with no frame started starts while absent is held for ``ROW_TIMEOUT`` cycles from its start of frame. If the output frame ends first, the frame leaves in the next one (interface, *Output frames*).
     - ``lead_camera_lost_start`` (after ``backpressure``)
     - Passes; failed on the RTL of run 46
   * - N7
     - The first form of the N6 mend held every frame opened after the last row with a line. A camera that lags the others by 4.5 lines, with frames that end at their next start of frame, then had its late frame held. That frame started the next output frame alone and joined the others' next frames, and the seven others timed out in every later output frame (``TIMEOUT_CNT`` 5 on seven cameras).
     - high
     - The frame is held only for ``ROW_TIMEOUT`` cycles from its start of frame, which end before the output frame does for a lag of less than the frame period less ``ROW_TIMEOUT``, so a late frame is drained as before the mend.
     - ``late_camera_drain`` (after ``reset_mode_b``)
     - Passes; failed on the first form
   * - N8
     - On the first form, the model and the RTL disagreed in the held path: one more timeout of the other cameras in the 4.5-line lag, and of camera 0 with a 3.5-line lead and a lost start of frame.
     - medium
     - The cause was not found. On the second form the lag no longer reaches the held path, and both cases run with the model in agreement.
     - The review's directed runs, not in the testbench
     - Passes on the second form
   * - N9
     - The first text said "its last row", which reads as the absent camera's own row, and said that a camera loses only the lost frame unless it leads by more than about the vertical blanking. A lead of 3.5 lines times the others out in every output frame with or without a lost start of frame.
     - low
     - The text names the output frame's last row with a line and bounds the lead by the arrival window.
     - Not covered by a test of its own
     - Text corrected
   * - N10
     - A camera that lags by 6.5 lines in a period of 8 cannot be told from one that leads by 1.5. Its frames leave one output frame late beside the others' next frames, with no timeout after the first, where the rule before the mend made it absent in every output frame.
     - low
     - None: the merger sees no frame number. The interface states that a camera lagging by more than its frame period less ``ROW_TIMEOUT`` is taken as leading.
     - The review's directed run, not in the testbench
     - Open, stated
   * - N11
     - The second form of the N6 mend drained a frame opened after the last row with a line once it stored its line 0. A camera that loses one start of frame while it leads by 1.95 line times (21,450 cycles), with frames of two lines every 8 line times that end at their next start of frame, stores line 0 of its next frame about 880 cycles before the others' start of frame ends the output frame, so that frame was drained, and the camera was blank in every later output frame (``TIMEOUT_CNT`` 4 after five frames). Any lead above its embedded line and line 0 (about 20,600 cycles) did the same, inside an arrival window of about 25,200 cycles.
     - high
     - Every frame that an absent camera with no frame started starts while absent is held for ``ROW_TIMEOUT`` cycles from its start of frame, whether or not rows with lines are left to send (interface, *Output frames*).
     - ``long_lead_lost_start`` (after ``workload_b``)
     - Passes; failed on the RTL of run 49
   * - N12
     - The third form held the frame until it stored its line 1 or ended, about 31,600 cycles after its start of frame. A camera lagging by 57,000 to 60,000 cycles with a frame every 8 line times (88,000 cycles) then had its late frame held, which started the next output frame as a lead of more than ``ROW_TIMEOUT``, and the seven others timed out in row 0 of every later output frame. At lags of 62,000 to 66,000 the others timed out at the end of each output frame instead. The second form drained these frames.
     - high
     - The hold lasts ``ROW_TIMEOUT`` cycles from the start of frame, so a lag of less than the frame period less ``ROW_TIMEOUT`` (66,000 cycles here) is drained, and a held lead is one that the others can join within the row timeout.
     - The review's directed runs at lags of 33,000 to 68,000 cycles, not in the testbench; ``late_camera_drain``
     - Passes; failed on the third form
   * - N13
     - In N12's runs at lags of 62,000 to 66,000 the model counted one timeout of the other cameras where the RTL counted four. The model infers a timeout only from the next output beat, and misses one at the end of an output frame whose frames then end.
     - low
     - None in this release. The testbench's own tests allow such timeouts only where they expect them.
     - Not covered by a test of its own
     - Open
   * - N14
     - The text of the third form said that with a ``FRAME_HEIGHT`` of 1 a camera leading by more than two line times after a lost start of frame is taken as lagging. The runs at leads of 21,450 and 25,200 cycles showed it blank only in the output frame it missed.
     - low
     - The sentence is gone with the line-1 rule.
     - The review's directed runs, not in the testbench
     - Text corrected
   * - N15
     - The promise to lose only the lost frame did not name the row timeout: with equal delays, a lead of more than ``ROW_TIMEOUT`` times the other cameras out in row 0 of every output frame (24,000 and 25,200 cycles at ``ROW_TIMEOUT`` 22000), lost start of frame or not.
     - low
     - The interface states it beside the promise.
     - The review's directed runs, not in the testbench
     - Text corrected
   * - N16
     - A leading camera with a smaller line delay than the others can lead by up to ``ROW_TIMEOUT`` plus the difference in lines, since the rows before the others' first line are sent without them. With the others at delay 2, camera k at 0 and leading by 3 line times in frames of 7.5 line times, camera k lost one start of frame, and the hold of ``ROW_TIMEOUT`` cycles from each of its next starts of frame ended before the output frame did, so it was blank in output frames 1 to 4 (``TIMEOUT_CNT`` 4). The one count that served every held frame of an output frame, from the first start of frame among them, did the same to a camera leading by 1.5 lines whose held frame started while a lagging camera's count ran.
     - high
     - Each camera's hold is counted on its own and lasts ``ROW_TIMEOUT`` cycles from its start of frame plus m line times, m being the amount by which the smallest line delay of the present cameras exceeds the camera's own (interface, *Output frames*; the line time as N22 gives it).
     - ``lead_delay_lost_start`` and ``shared_hold_lost_start``, bench runs of their own
     - Passes; failed on the RTL of release 1.5
   * - N17
     - With mixed line delays among the other cameras (cameras 0 and 6 at delay 0, the rest at 2, frames of six lines that end at ``FRAME_HEIGHT``), camera 6 lagging by 50,000 cycles had its late frame held on the first form, since m came from the largest delay, and camera 0 timed out in row 0 of every later output frame (``TIMEOUT_CNT[0]`` 5).
     - high
     - m comes from the smallest line delay of the present cameras, which bounds the lead.
     - The review's directed run, repeated on the mended RTL: camera 6 is drained in every output frame and no other camera times out, as on release 1.5 (the scratch test's end check fails on both, since camera 6's last frame has no output frame left to drain it). Not in the testbench
     - Passes; failed on the first form
   * - N18
     - On the first form a camera with a larger line delay than the others got a negative m and a shorter hold. Camera 2 at delay 1 leading the others at 0 by 14,000 cycles (inside its window), frames every 78,000 cycles, lost one start of frame and was then blank in every later output frame.
     - medium
     - m is never below 0. Row 0's count starts at a camera's line 0 even while its row is blank, so a camera with a larger delay can lead by ``ROW_TIMEOUT`` at most.
     - The review's directed run, repeated on the mended RTL: camera 2 loses only its one frame. Not in the testbench
     - Passes; failed on the first form
   * - N19
     - The first text bounded a camera's lead by ``ROW_TIMEOUT`` plus the others' line delay over its own, which for a camera with a larger delay than the others is less than ``ROW_TIMEOUT``. Camera 2 at delay 1 leading by 14,000 cycles timed no camera out.
     - low
     - The text bounds the lead by ``ROW_TIMEOUT`` plus m line times.
     - Not covered by a test of its own
     - Text corrected
   * - N20
     - The first text said that a held frame is drained once it opens, but the RTL drains it only while the output frame is in progress. With ``ROW_TIMEOUT`` 5,000, shorter than t, a camera lagging by 80,000 cycles in frames of 8 line times opened its frame after the output frame had ended, so the frame was held and the seven others timed out in every later output frame. Release 1.5 does the same.
     - medium
     - None in the RTL. The text states that the frame must open and its hold end while the output frame is in progress, and bounds the lag by that.
     - The review's directed run, not in the testbench
     - Open, stated
   * - N21
     - The lag bound of release 1.5's text, a frame period less ``ROW_TIMEOUT``, assumes that the output frame lasts until the others' next start of frame. With frames that end at ``FRAME_HEIGHT`` a camera lagging by 60,000 cycles in frames of 8 line times had its late frame held, and the seven others timed out in every later output frame. Release 1.5 does the same.
     - high
     - None in this release. The text bounds the lag by the end of the output frame, earlier by the vertical blanking where frames end at ``FRAME_HEIGHT``, and states that the others time out beyond it.
     - The review's directed run, not in the testbench
     - Open, stated
   * - N22
     - t stood for a line time only when line 0 follows the embedded line at the line rate. With a 100-beat embedded line and line 0 9,000 cycles early, t was about 2,000 cycles, and a camera at delay 0 leading the others at delay 2 by 33,000 cycles was drained in every output frame after a lost start of frame. The same held with an 86-beat embedded line and line 0 2,260 cycles after the start of frame, in frames every 88,000 cycles that end at their next start of frame.
     - high
     - The hold ends ``ROW_TIMEOUT`` + 11,000 x m cycles after the start of frame, m line times at the sensor timing, whatever the time from the start of frame to line 0 (interface, *Output frames*).
     - ``short_embedded_lost_start`` (after ``workload_a``)
     - Passes; failed on the RTL of commit b188897
   * - N23
     - m uses ``LINE_DELAY`` as it stands at the held frame's start of frame, while the output frame keeps the value that it took at its start. A write of 0 during output frame 1 of the ``lead_delay_lost_start`` case made m 0 and drained the frame.
     - low
     - None. The text states which value m uses.
     - The review's directed run, not in the testbench
     - Open, stated
   * - N24
     - The model takes ``LINE_DELAY`` at the output frame's first beat rather than at its start. A write between the two made the bench fail against an RTL that behaved as the interface says.
     - low
     - None in this release.
     - The review's directed run, not in the testbench
     - Open
   * - N25
     - With unequal line delays and frames that end at their next start of frame, the camera with the smaller delay times out at the end of every output frame (camera 1 at delay 0 beside cameras at 2, two-line frames, ``TIMEOUT_CNT[1]`` 3 in four output frames), with every line sent. Release 1.5 does the same.
     - low
     - None in this release.
     - The review's directed run, not in the testbench
     - Open
   * - N26
     - A second form of the N22 mend counted the m line times in the camera's own line bank, from the end of the held frame's line 0 to the end of its line m, and did not end the hold before line m had ended. With ``ROW_TIMEOUT`` 5,000, shorter than the time from the start of frame to the end of line 0, camera 6 at delay 0 lagging the others at delay 2 by 46,500 to 60,000 cycles then had its late frame held until the end of its line 2, which led the others' next frames by more than the row timeout once lined up, and the seven others timed out in every output frame. The same form drained late frames only up to a lag of about 44,000 cycles at the default ``ROW_TIMEOUT`` with line 0 soon after the start of frame, where release 1.5 drained them up to about 61,000.
     - medium
     - The hold counts a fixed 11,000 cycles for each of the m line times, which the specification gives for both modes (*Line timing*).
     - The review's directed runs, not in the testbench
     - Fixed in the release form; the runs were not repeated on it
