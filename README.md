# Rakefet-CCA capture aligner

The capture aligner is the eight-camera genlocked capture block of a surround-view
camera hub. It takes eight AXI4-Stream camera streams from the receive controller,
keeps each camera's recent lines in a line bank of its own, and sends rows of all
eight cameras to the ISP as camera-interleaved 16-beat bursts. It reads the exposure
timestamp of each frame's embedded-data line, keeps the embedded data for software,
and trims eight FSYNC triggers so that every camera exposes on one schedule in the
vehicle time base. It is one flat block in ASAP7 at SS (0.63 V, 100 C) with a core
clock of 1.056 GHz, ten SRAM macros, and three sign-off modes (func_a, func_b, shift)
on one layout.

![Final layout](doc/images/layout_final.png)

The picture is the final layout of release 1.7, back-end run 60 (`make doc-picture`, which
renders `build/flow/final.def` with `flow/picture.tcl`; signal routing on M3 and above, no
rails). The eight line banks stand in the northeast as four back-to-back pairs, the store
banks against the array's west side, the camera lanes in the west region, and the bank
interfaces at the channel bottoms along the south band. The placed design with its 58 spare
groups marked is in [doc/images/layout_placed_spares.png](doc/images/layout_placed_spares.png),
and without marks in [doc/images/layout_placed.png](doc/images/layout_placed.png).

The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the design review table is
[doc/design_review.rst](doc/design_review.rst), and chip integration is covered by
[doc/integration.rst](doc/integration.rst), with the pin tables in [doc/pins](doc/pins)
and the hand-off views in [handoff/](handoff/). Run records are in [runs/](runs/).

## Targets and results

Release 1.7 replaces release 1.6 (Status). Its figures come from back-end run 60, the mainline
flow on the RTL of commit 14960a6 with the eco stage of commit cad58ca, built from an empty
build folder in the working tree. The figures that sign-off records (power, area, slack, wire
length) and the IR drop come from a recording run of those checks (`--record`) on run 60; the
own checks from `make final-checks` and `make handoff` on the same layout; DRC, LVS, coverage,
mutants and the gate-level runs from the release run of commit 3df6654, which rebuilt run 60
and gave the recording run's figures ([runs/release_1_7.rst](runs/release_1_7.rst)). Figures that rest on the SRAMs' typical-only
view are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Egress row of 5,120 beats | at most 5,499 cycles | 5,120 cycles in mode A and mode B | testbench `workload_a`, `workload_b` under sign-off |
| TREADY low to last beat | at most 8 beats | 6 | testbench `backpressure` |
| Setup, every mode and corner | met | +69.4 ps worst (func_a, SS) | sign-off slack, recording run of run 60 |
| Hold, every mode and corner | met | +3.2 ps worst (FF) | same |
| Slew and capacitance | Liberty's limits | met | sign-off electrical, same |
| core_clk insertion from pll_a | at most 350 ps | 333.3 ps at SS (func_a), 335.5 ps in func_b | `make final-checks`, run 60 |
| axi_clk insertion | at most 420 ps | 377.3 ps at SS | same |
| Clock skew per domain | at most 80 ps | core_clk 29.6 ps, axi_clk 14.4 ps at SS | same |
| core_clk phase at the root test mux | at least 473 ps | 473.20 ps from pll_a at SS, 473.38 at TT, 473.37 at FF | same |
| Clock switch completion and phase | within 16 pll_b cycles, 473 ps | 9.71 pll_b cycles at most over 100 switches on run 60's final netlist; shortest core_clk phase 473.5 ps there | switching simulation, `make handoff` on run 60 |
| Outline (goal) | die at most 70,000 um2 | 307.1 x 220.6 um, 67,743 um2, release 1.2's | sign-off goals |
| Outline and utilization | about 1.4:1, 54% at start | core 302.8 x 216.3 um (1.40:1), release 1.2's, 58.2% final | `make check`, `make final-checks` |
| Drop-in for release 1.5 | the same die, core and pins | the abstract equal to release 1.5's, the pin tables unchanged | `make handoff` (drop-in check), `make final-checks` (pin check) |
| Power (goal) | at most 35.66 mW (set after run 57), with the workload's activity | 35.534 mW (`workload_a`, func_a, TT) | sign-off power and goals, recording run of run 60 |
| Cell area (goal) | at most 9,420 um2 | 9,395.0 um2, the spares' 134.5 um2 among it | sign-off placement and goals, same |
| Spare cells | 58 groups of 16, every register within 30 um of each kind | 928 cells, 25.9 um at most | spare check on the placed design in CI and on run 60 |
| SLVT share | at most 25% | 4.3% of 62,818 logic cells, the 928 spares among them (RVT) | `make final-checks` |
| Scan chains | 16, within 5% | 16 chains of 874 to 875 flops (0.1%), the 174 spare flops on none | same; scan shift simulation |
| Signal routing | M1 to M7 | M2 to M7, 0 router violations | eco stage, `make check` |
| Static IR drop | at most 3% per rail | 1.56% (VDD), 1.67% (VSS), in the top rows at the north-east (225.2, 213.0 um and 227.1, 217.6 um) | sign-off ir, recording run of run 60 |
| DRC and LVS | no error beyond a stock block's | DRC passes (143 of the die's 713 windows); LVS passes | sign-off drc and lvs, release run of 3df6654 |
| Line and branch coverage | at least 90% | lines 99.3% (11 of 1,612 unreached), branches 98.2% (12 of 679 unreached), one of them the hold count's load for m = 1 | sign-off coverage, release run of 3df6654 |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30 and 18 of 20; of the five survivors 21 and 99 (`embedded_beat_after_done`) change the ports, and `make lockstep-mutants` requires the lockstep bench to catch them, which it does, `read_word_idle` (111) leaves them unchanged, and 17 and 19 stay (open items) | sign-off mutants and `make lockstep-mutants`, release run of 3df6654 |

| Stage | Cells |
|---|---|
| Synthesized | 54,386 (14,016 registers) |
| Final, after the eco stage | 62,818 logic cells (928 spares) |

## Release 1.7 against releases 1.6 and 1.5

Release 1.5's figures are run 52's, release 1.6's run 57's and release 1.7's run 60's.
`make power-groups` was not run on runs 57 or 60, so the power above run 52 is not split.

| Figure | Release 1.5 (run 52) | Release 1.6 (run 57) | Release 1.7 (run 60) | Run |
|---|---|---|---|---|
| Power, total | 35.457 mW | 35.652 mW | 35.534 mW | sign-off power |
| Synthesized cells | 52,692 | 54,109 | 54,386 | sign-off size |
| Cell area | 9,207.9 um2 | 9,327.0 um2 | 9,395.0 um2 | sign-off placement |
| Wire length | 454,397 um | 468,130 um | 465,881 um | sign-off routing |
| Setup, worst | +118.1 ps | +61.1 ps | +69.4 ps | sign-off slack |
| Hold, worst | +5.7 ps | +6.1 ps | +3.2 ps | sign-off slack |
| core_clk insertion at SS | 327.1 ps | 348.6 ps (349.8 in func_b) | 333.3 ps (335.5 in func_b) | `make final-checks` |
| axi_clk insertion at SS | 409.2 ps | 366.2 ps | 377.3 ps | same |
| Root phase at SS, TT, FF | 473.05, 473.21, 473.08 ps | 473.03, 473.40, 473.37 ps | 473.20, 473.38, 473.37 ps | same |
| Static IR drop, VDD and VSS | 1.56% and 1.72% | 1.56% and 1.71% | 1.56% and 1.67% | sign-off ir, recording runs |
| Die, core and pins | 307.1 x 220.6 um | equal, abstract equal | equal, abstract equal | drop-in and pin checks |

## Status

Release 1.7 is release 1.6 with the row merger's hold counted in line times of the sensor
timing (Release 1.7), laid out again (back-end run 60) on release 1.5's die, core, pins, supply
straps and spare plan, so that it drops in for release 1.5. Commit a244e47 holds its hand-off views
and pictures, and commit 3df6654 its recorded figures. **Release 1.7 is signed off:** a clean
checkout of commit 3df6654 ran `make -j 4 signoff SIGNOFF_FLAGS="-j 8 --release"` from an empty
build folder and gave SIGNOFF PASS (30 checks passed; frozen, antenna, levels and faults not
applicable), gatesim 24 of 24 and record 17 of 17 among them. Its flow rebuilt run 60 to the same
final DEF and netlist, and the own checks with their spoiled cases, the simulations and the
lockstep runs that the make runs after the sign-off passed, in 3 h 17 min
([runs/release_1_7.rst](runs/release_1_7.rst)). The commits after 3df6654 change only documents.

Release 1.6 (back-end run 57, hand-off views at commit 5058397, recorded figures at commit
29b777d) was never signed off, and its RTL has the fault that release 1.7 mends (design review
N22). Release 1.5 (commit 49a1aa9, signed off) is the last signed-off release before release
1.7, and run 52 at that commit its layout.

Release 1.4 (commit 0c299ab), release 1.3 (commit 602b690), release 1.2 (commit dc88254),
release 1.1 (commit 877506b) and release 1.0 (commit ed9327c) stay buildable: `make
release-1.4` to `make release-1.0` take each release commit from git into a folder of its own
under `build/` and run that commit's `make signoff` with its own configuration and the release
bars. The folders of releases 1.2 to 1.4 are clones of the checkout at their commits, since
their lockstep benches take release 1.1's RTL from the history; the others are extracts of the
commit's files. Release 1.4 was signed off by a release run from a clean checkout of commit
0c299ab ([runs/release_1_4.rst](runs/release_1_4.rst)), release 1.3 by one of commit 602b690
([runs/release_1_3.rst](runs/release_1_3.rst)), release 1.2 by two
([runs/release_1_2.rst](runs/release_1_2.rst)), and `make release-1.1` gave SIGNOFF PASS for
release 1.1 from a clean checkout of commit 810eaa6. `make release-1.4`, `make release-1.3`,
`make release-1.2` and `make release-1.0` have not been run; there is no `make release-1.5`.
[runs/signoff.csv](runs/signoff.csv) holds the recorded figures of release 1.7. No ECO script
or patch of an earlier release is needed by release 1.7's layout. Release 1.6's leaf swap
above camera 0's line bank (`eco_masters` in `flow/settings/eco.tcl`) is in the tree at commit 4b91b93,
and release 1.1's store bank ECO at its commit 877506b.

Earlier history: run 19's root phase fix (runs/clock_insertion.rst), the hold repair at its
causes (runs/hold_repair.rst), and RTL freeze at commit 20f7f48 with the three RTL changes
after it (the design review).

## Release 1.7

Release 1.7 mends the row merger's hold of the frame that an absent camera starts after a lost
start of frame when line 0 follows the start of frame in less than a line time, and lays the
block out again ([runs/release_1_7.rst](runs/release_1_7.rst)). The interface (*Output
frames*), the reference model and the lockstep bench's reference state the rule as it now
stands.

| Fault of release 1.6 | Rule now (interface, *Output frames*) | Test |
|---|---|---|
| The hold of a camera's held frame ended `ROW_TIMEOUT` + m x t cycles after its start of frame, t being the time until the frame opened, which is one line time only when line 0 follows the embedded line at the line rate; with an 86-beat embedded line and line 0 2,260 cycles after the start of frame, a camera at line delay 0 leading cameras at delay 2 by 33,000 cycles lost one start of frame and was then blank in every later output frame (design review N22) | the hold ends `ROW_TIMEOUT` + 11,000 x m core_clk cycles after the frame's start of frame, m being the amount by which the smallest line delay of the present cameras exceeds the camera's own, whatever the time from the start of frame to line 0 | `short_embedded_lost_start` (after `workload_a`) |

The test fails on release 1.6's merger (no frame of camera 6 in output frame 2, `TIMEOUT_CNT`
2) and passes now. The twelve bench runs that sign-off allows are all taken, so it follows
`workload_a`, whose run now simulates 441 us, within the 491 us of `reset_mode_b`; power is
counted over `workload_a` alone (`to_ns = "workload_end_ns"` in the sign-off configuration),
to 150,002 ns. Each camera's hold is a 25-bit count loaded at the held frame's start of frame
and counted down, and an expiry flag: 208 registers behind one clock gate that no frame of the
workload opens. Synthesis gives 54,396 cells and 35,708.7 um2 with the macros, against 54,119
cells and 35,708.3 um2 for release 1.6.

**Layout.** The eco stage places the buffer that the repair puts on `test_mode` ahead of the
switch NOR3 beside that NOR3 (`eco_moves`): the first layout of the release RTL, run 59, left it
75 um from its loads, and that wire's slew at the held pin took the root phase to 472.19 ps at
SS. Release 1.6's BUFx12f leaf above camera 0's line bank is not needed: the new tree clocks core_clk
at 335.5 ps at SS in func_b without it.

**Review.** A reviewer who had no part in the mend ran 43 directed simulations at the sensor
rate against release 1.6's RTL and the mend's second form, which counted the line times in the
held camera's own line bank; that form held a lagging camera's late frame with `ROW_TIMEOUT`
5,000, and the others then timed out in every output frame (design review N26, medium). The
release form counts a fixed 11,000 cycles a line time instead; the review's runs were not
repeated on it.

## Release 1.6

Release 1.6 (back-end run 57, not signed off) counted the row merger's hold for each camera
and lengthened it by the line delay difference, on release 1.5's die, core, pins, grid and
spare plan ([runs/release_1_6.rst](runs/release_1_6.rst)).

| Fault of release 1.5 | Rule now (interface, *Output frames*) | Test |
|---|---|---|
| A camera at line delay 0 beside cameras at delay 2, leading them by 3 line times inside its arrival window, lost one start of frame and was then blank in every later output frame, because its next frame's hold of `ROW_TIMEOUT` cycles ended before the output frame (design review N16) | the hold lasts m line times longer, m being the amount by which the smallest line delay of the present cameras exceeds the camera's own | `lead_delay_lost_start` (after `workload_b`) |
| One count served every held frame of an output frame, so a leading camera's held frame that started while a lagging camera's count ran was drained with it, and the camera was blank in every later output frame (N16) | each camera's hold is counted on its own | `shared_hold_lost_start` (after `reset_each`) |

Both tests fail on release 1.5's merger (the camera blank from output frame 2 on,
`TIMEOUT_CNT` 3 over four output frames) and pass now. The twelve bench runs that sign-off
allows are all taken, so the tests follow existing runs, placed to keep every run at or under
the 491 us that `reset_mode_b` simulates, the bound under which every run passed at gate level
in release 1.5: `long_lead_lost_start` moved to `store_parity`, `parity_count` to `enables`,
`store_count_clear` to `servo` and `absent_camera_early_start` to `lost_frame`
(specification, *Verification*).

**Review.** A reviewer who had no part in the mend worked cases through the changed text and
the RTL of its first form, which took m from the largest line delay present, with about 60
directed simulations of its own. It found two regressions against release 1.5 (design review
N17, high: a camera lagging beside mixed delays held, so that a camera at the smallest delay
timed out in every output frame; N18, medium: a camera with a larger delay given a shorter hold
and lost after a lost start of frame), both mended by taking m from the smallest delay and never
below 0, and both cases pass on the release RTL in the review's directed runs, which are not in
the testbench. The other findings are text corrections (N19) and open items that the interface
now states (N20 to N23), a model fault (N24) and an observation on unequal delays (N25).

## Release 1.5

Release 1.5 repairs the row merger's handling of frames of 0 lines and of the frames that an
absent camera drains, and lays the block out again on release 1.4's die, core, pins, grid and
spare plan ([runs/release_1_5_layout.rst](runs/release_1_5_layout.rst)). Each repair has a test
that failed on the RTL before it and passes now, and the reference model and the interface
(*Output frames*) state the rules as they now stand.

| Fault | Rule now (interface, *Output frames*) | Test |
|---|---|---|
| A camera that stopped after its embedded line stayed one output frame behind: its started frame had not opened when it was made absent, so nothing was drained and its frame of 0 lines was taken by the next output frame | an absent camera drains at most one frame for the output frame: the frame it was sending, else the frame it had started when it was made absent, drained when it opens, also after the output frame has ended | `absent_camera_drain` (after `reset_all`), `absent_camera_early_start` (after `reset_each`), `absent_camera_reenable` (after `servo`) |
| A frame of 0 lines started the row timeout at once, so cameras that started 1.3 lines later timed out and lost their frames (design review M2) | a frame of 0 lines starts the count only after a lead of `ROW_TIMEOUT` cycles, or when a camera comes to hold its line | `empty_frame_timeout` (after `delays_window`) |
| A camera that lost one start of frame while it led the others by 1.5 lines, with frames that end at their next start of frame, was blank in every later output frame, because it drained the next frame that it opened before the output frame ended (design review N6), and at a lead of 1.95 lines the second form of the mend, which drained that frame once it stored its line 0, did the same (N11) | a camera that had started no frame when it was made absent drains the first frame that it starts after that, once the frame has opened and `ROW_TIMEOUT` cycles have passed since its start of frame while the output frame is in progress; a frame whose output frame ends first is held for the next output frame | `lead_camera_lost_start` (after `backpressure`), `long_lead_lost_start` (after `workload_b`); `late_camera_drain` (after `reset_mode_b`) keeps a late camera's frames drained |

The twelve bench runs that sign-off allows are all taken, so the new tests run after existing
runs, each also alone with `+test=NAME`. Each run also runs on the gate-level netlists within
sign-off's 20 minutes, so the follow-ups are spread to keep every run at or under the 491 us
that `reset_mode_b` simulates; `long_lead_lost_start` sends four frames where
`lead_camera_lost_start` sends five. The lockstep bench's reference, release 1.1's RTL with
the repairs as patches in its own structure, carries the merger's new rules
(`tb/lockstep/repairs/row_merger.patch`); its parser mutant's patch follows the parser's new
line, whose old context had failed the previous release run's make.

**Review.** A reviewer who had no part in the repair worked cases through the changed passages
and the RTL, with directed simulations of its own, twice: on the first form of the repair
(design review N1 to N5), and on the first form of the N6 mend, where it found that a camera
lagging the others by 4.5 lines had its late frame held, so that the other seven timed out in
every later output frame (N7, high, mended and covered by `late_camera_drain`), a disagreement
of the model and the RTL in that path (N8, gone with the mend), a text fault (N9) and a lag of
nearly a frame period taken as a lead (N10, stated in the interface, open). The third form,
which held the frame until its line 1, was reviewed in the same way: a camera lagging by 57,000
to 66,000 cycles in a frame period of 88,000 then had its late frame held, and the others timed
out in every output frame (N12, high). The release form holds the frame for `ROW_TIMEOUT`
cycles from its start of frame instead, and the review's directed runs pass on it at leads of
16,500 to 25,200 cycles and lags of 33,000 to 66,000 (the larger leads with `ROW_TIMEOUT` 27000).
N13 (the model's timeout count at the end of an output frame) stays open, and N16 (a leading
camera with a smaller line delay, found by reasoning) was left open in release 1.5 and is
mended in release 1.6.

**Layout.** The spare groups' placement now moves the units' group centres to the middle of
their nearest registers before the reach groups are placed, since a hole between units' groups
stopped the placement stage at 33.8 um on the mend's first layout. The synthesis mapped the
datapaths with 2,100 more cells on one form of the drain condition. The release RTL, with the
shared hold count, synthesizes to 52,692 cells. Release 1.5's power goal of 35.55 mW was set
after run 49 and its area goal of 9,250 um2 after run 51 (specification, *Goals*); the area
goal of 9,220 um2 was missed by run 51, and the power goals set after run 46 (35.38 mW) and
from synthesis before it (35.37 mW) by run 49. The release layout, run 52, is run 51's netlist
on the grid whose core straps end 1 um from the macros, so that every standard cell rail is fed
from a strap within 10.8 um of its ends; it has 9,207.9 um2 and draws 35.457 mW.

## Release 1.4

Release 1.4 repairs faults of release 1.3's merger, ingress and time base link against the
interface, and the FIFO depth rule, and lays the block out again on release 1.3's die, core,
pins, grid and spare plan ([runs/release_1_4_layout.rst](runs/release_1_4_layout.rst)). Each
repair has a test that failed on release 1.3 and passes now, and the reference model follows
the rules as they now stand.

| Fault of release 1.3 | Rule now (interface) | Test |
|---|---|---|
| Frames that arrived while `CTRL.run` was 0 were discarded | held, neither sent nor released, until an output frame starts | `run_stopped_hold` (after `enables`) |
| A frame with no active line never reached the merger, so the camera's next frame left one output frame early | it ends as a frame of 0 lines, in order behind the previous frame, with blank rows and no timeout | `empty_frames` (after `frame_errors`), four ways of ending it |
| `ROW_TIMEOUT` 0 made every camera absent before the timer could start | 0 acts as 1, counted from the timer's start | `row_timeout_zero` (after `lost_frame`) |
| The output frame ended only after its last row's last beat, so an absent camera's frame opened during that row was drained | it ends when its last row is taken for sending; the next can start meanwhile | `absent_camera_next_frame` (after `lost_frame`) |
| Stopped cameras were never made absent while every running camera had l < 0 | the timer starts when a present camera holds its line max(l, 0) or has ended its frame | `delayed_camera_alone` (after `delays_window`) |
| The time base link's and the ingress FIFO's far resets asserted asynchronously into the end that keeps running | a far reset reaches an end's logic only through catch flops and a 2-flop synchronizer on its clock; toggles and the FIFO write pointer take 4 flops | `tb/link_reset_check.sv` in the shared-edge runs; sign-off crossings with the waivers narrowed to the synchronizers |
| FIFO depths that are not a power of two lost beats | `ca_pkg::FIFO_DEPTH` is 8, 16 or 32, refused at elaboration otherwise | `make -f tools/sim.mk sim-fifo-depths` |

The sign-off allows twelve bench runs, all taken, so the five merger tests run after existing
runs, each also alone with `+test=NAME`. The servo test's re-arm sweep had sent its frames of
no lines with `CTRL.run` 0, which only worked while such frames were discarded; it now sets run
to 1, with its checks unchanged. The lockstep bench compares the RTL with release 1.1's, which
has these faults, so its reference is now release 1.1's RTL with the repairs written as patches
in release 1.1's own structure (`tb/lockstep/repairs`), and it still compares everything that
releases 1.2 and 1.3 restructured.

**Layout.** The repaired netlist left one chain with an rx_clk segment of synchronizer flops
alone, and put an inverter pair in the buffering of `test_mode` ahead of the switch NOR3, and the
scan stitch and the eco stage now handle both. The repair's 185 registers, 111 of them
synchronizer stages on the ungated core_clk, draw 179 uW, and the merger's row gate 13 uW more;
release 1.4's goals add that cost and the repair's cells to release 1.3's (specification,
*Goals*). The eco stage may let the latest sink rise by 12 ps when it puts leaf buffers in lvt,
which took 271 of 515 leaves, against 53 under release 1.3's rule.

**Review.** A reviewer who had no part in the plan worked cases through the changed passages
and found eight faults, one high: an output frame in which every present camera stops sending
waits with no timeout (section *Merger, ingress and link repair of release 1.4* of the design
review). Four are corrected in the text, one (M4) was no fault, and M1, M2 and M8 stay open.

## Release 1.3

Release 1.3 keeps release 1.2's RTL, constraints, testbench and model, and lays the block out
again with spare cells, so that a functional fix found after the base layers are released can
be made in metal alone ([runs/release_1_3_layout.rst](runs/release_1_3_layout.rst)).

**Spare groups.** 58 groups of 16 RVT cells (two NAND2, two NOR2, two inverters, a buffer, an
AOI21, an OAI21, an AO22 as a 2:1 mux, an XOR2, two scan flops, a flop with asynchronous set and
reset, and a tie-low and a tie-high cell) stand in one row each: 44 in proportion to the units'
logic, found by k-means on each unit's registers, and 14 on the registers farthest from the
others, so that every register lies within 30 um of each kind. A step of the placement stage
places them after the scan stitch (`flow/spares.tcl`, `flow/settings/spares.tcl`), outside the
macros' halos and the clock root's corner; their inputs are tied through their own tie cells,
their outputs open, their flops clocked by nothing and on no chain. The specification derives
the count, the spread distance from the SS Liberty against sign-off's setup slack, and how a
metal-only change will take the spares, their clocks and the chains (*Spare cells and
metal-only changes*). `scripts/spare_check.tcl` checks counts, ties, open outputs, clock and
chain nets, keep-outs and spread on the placed design in CI and on the final layout, and fails
on its spoiled case. `doc/spares.csv` is the spare map for the chip team.

**What paid for them.** Release 1.2's eco stage reported one end under its hold margin and still
added 1,714 hold cells, because the layout tool's repair pads ends that already meet the
margin. The clock, route and eco stages now repair hold to their margins and no further, which
took the census from 4,823 to 1,653 hold cells. Release 1.2's worst IR drop lies in the top row,
30 um from the last M8 pair; centring M8 (run 34) moved the drop's worst point to a clock
buffer and 3.02%, and moved every M8 supply pin, so the grid stays as it was. The tree that the
clock stage built on the new placement drew 47 uW more, and lvt masters on the last leaf
buffers whose sinks have 25 ps of insertion to spare (229 of 515) brought the block to 35.075 mW
against the goal's 35.10.

**Clock root.** The phase search on run 37's wires chose the slvt pin buffer and switch gate
that the clock stage gives, with release 1.2's other root masters: 473.38, 473.30 and 473.31 ps
at SS, TT and FF, and core_clk's insertion at 334.1 ps.

**Drop-in.** The die, core, pin tables and every signal and supply pin of the abstract equal
release 1.2's; the hand-off checks compare the abstract with release 1.2's from the history
(`scripts/dropin_check.py`).

**Review.** A reviewer who had no part in the plan found eight faults in it, one high (the M8
move and the supply pins), in section *Spare cells of release 1.3* of the design review.

## Release 1.2

Release 1.2 (commit dc88254, back-end run 33) has the function of release 1.1 in a new layout
with less power and cell area; `make release-1.2` rebuilds it.

**The store bank rule in the mainline.** The store bank patch of release 1.1 is folded
into `rtl/`, `model/` and `tb/`, whose testbench and model equal the locked copies.

**Clock gates on register groups.** The power analysis of release 1.1
([runs/power_area_analysis.rst](runs/power_area_analysis.rst)) found 11.18 mW of the
standard cells' 17.49 mW in register clock pins, nearly every register clocked at every
edge under `workload_a`, and 1,014 um2 of feedback muxes on 11,054 registers with an
enable. 335 new gates, each through the `clock_gate` wrapper with `scan_en` on its test
enable, now clock 11,000 registers in groups that change only under one condition:
configuration and status registers, counters, timestamps, store and line words, FIFO
entries, the merger's row fields, the time base, the servo and the triggers. Their
enables carry the groups' resets and clears, and the registers lose their enables in the
RTL. No gate stands behind another: a lane group takes core_clk with the camera gate's
enable in its own. The plan, with each group's enable and expected saving, is in the
specification (Power and area recovery).

**The tree around the gates.** The group gates take slvt masters sized by their fanout
before the tree, and the tree's leaves hold at most 40 registers within 60 um. A phase search
on the new layout chose the cells on the pll_a path to the root: a stronger switch gate and
root mux take back part of the insertion that release 1.1's phase fix had cost (339.8 ps at
SS against 344.3). The eco stage also sizes the buffer that the repair puts on `test_mode` at
the switch NOR3, since the timer gives the NOR3's output the slowest slew of all its arcs,
the held `test_mode` arc among them: a weak buffer there took the phase to 472.13 ps on
run 32. In shift, buffer chains on the `scan_clk` inputs of the receive, time base
and axi test muxes bring those trees to the core_clk tree's arrival, and every chain starts
on an ungated core_clk flop, with no synchronizer flop before a change of tree, so most of
the hold cells that only shift needed between the trees are gone. See [runs/release_1_2_layout.rst](runs/release_1_2_layout.rst).

**The outline.** The gated netlist filled 52.4% of release 1.1's core, under the 54%
starting utilization less its point of tolerance, so the outline was derived again by
the specification's rule: a core of 302.78 x 216.27 um in a die of 307.10 x 220.59 um.
Every pin kept its edge, layer and order, the pin tables in `doc/pins` were written
again from the final layout, and the integration notes give the new pins. Release 1.2
does not drop in for release 1.1 at chip level: its neighbours must take the new tables.

**Storage as registers.** The ingress FIFO's entries, each under its own gate, and the line
bank's write queue, whose head and tail have gates of their own, are written as one register
an entry, not as arrays, so that the rtl check reads them as registers and not as memories
(release record).

**Checks.** A lockstep bench (`make lockstep`, `tb/lockstep/`) runs release 1.1's RTL
and the gated RTL side by side on one stimulus and compares every output at every edge of
its clock: 0 mismatches in about 51 million compares a seed. Two survivors of the mutant
check on the gated RTL change the ports, and `make lockstep-mutants` requires the bench to
catch each; the four others leave the ports unchanged, with their reasons in
[tools/README.rst](tools/README.rst). A reviewer who had no part in the plan read it with
the RTL and the back-end changes, and its nine findings, two of them high (the insertion
delay and the area goal on run 22), are section *Power and area recovery of release 1.2*
of the design review, with two later faults that the first release run and the phase check
on run 32 found (P10, P11).

## Release 1.1

Release 1.1 is commit 877506b: release 1.0's layout (back-end run 19) with a functional
ECO that writes a camera's embedded line to the bank that `STORE_STATUS` bit c does not
name, so that an embedded line cut short by an rx reset or a disable no longer leaves the
named bank to be overwritten. At that commit the patch, the ECO stage and its planner lived
in `eco/`, and `signoff/capture_aligner_eco.toml` signed it off with a [frozen] table and the
ECO's goals (13 cells added, 67 removed, 0 moved, 240 nets routed again). Its sign-off gave
46.46 mW, 9,661 um2, setup +81.3 ps and hold +11.9 ps, core_clk insertion 344.3 ps at SS
and the root phase at 473.29, 473.13 and 473.15 ps. `make release-1.1` rebuilds it (see
Status). The records are [runs/store_bank_eco.rst](runs/store_bank_eco.rst) and
[runs/release_1_1.rst](runs/release_1_1.rst), and section S of the design review holds
the reviewer's findings on its rule.

## Release 1.0

Release 1.0 is commit ed9327c: back-end run 19, signed off with that commit's
`signoff/capture_aligner.toml` (SIGNOFF PASS, 30 checks, from a clean checkout), with its
hand-off views in that commit's `handoff/`. `make release-1.0` rebuilds it with that commit's
`make signoff`; it was not run in this release. See [runs/release_1_0.rst](runs/release_1_0.rst).

## Open items and weaknesses

- The area goal of 9,420 um2 was priced from synthesis before release 1.6's layout (release
  1.5's 9,207.9 um2 with 162.1 um2 more synthesized cells at a layout growth of 1.29), and
  release 1.7 keeps it; run 60 meets it with 25.0 um2 to spare.
- Design review M1: an output frame in which every present camera stops sending (all disabled,
  or every link down) waits with no row timeout and no interrupt until one of them ends its
  frame. M8: `ts_rst_n` inside `rst_n` is not specified. N10: a camera that lags the others by
  more than its frame period less `ROW_TIMEOUT` cannot be told from one that leads them, and its
  frames leave one output frame late beside the others' next frames; the interface states this.
  N8's cause (the model and the first form of the mend apart in the held path) was not found.
  N13: the model misses a timeout of the other cameras at the end of an output frame whose
  frames then end, so a test that allows every camera to time out can count fewer than the RTL.
  N20, N21 and N23 (from the review of the hold mend, stated in the interface): a held frame is
  drained only if it opens while the output frame is in progress, so a `ROW_TIMEOUT` shorter than
  a line time lets a late frame be held; a camera lagging by less than the frame period less its
  hold is still held where frames end at `FRAME_HEIGHT` and the output frame ends earlier, and
  the others then time out in every output frame; and m takes `LINE_DELAY` as it stands at the
  held frame's start of frame.
  N24: the model takes `LINE_DELAY` at an output frame's first beat, not at its start. N25: with
  unequal line delays and frames that end at their next start of frame, the camera with the
  smaller delay times out at the end of every output frame, with every line sent.
- The review's cases of N17 (a camera lagging beside mixed line delays) and N18 (a camera with a
  larger line delay that loses one start of frame) passed on release 1.6's RTL in the review's
  directed runs only, and were not run on release 1.7's; no bench run has the gate-level time
  left for them. The review of release 1.7's mend (N26) ran on its second form, not on the
  release form. It did not run writes of `LINE_DELAY` or `CTRL.run` during a hold, frames of 0
  lines under a hold, `ROW_TIMEOUT` 0 or 1 with a lead, lags beside frames that end at
  `FRAME_HEIGHT`, or mode B. With `ROW_TIMEOUT` 5,000 and unequal line delays it saw the model and
  the RTL count timeouts differently at the end of the last output frame, on release 1.6's RTL
  as on the second form; the cause was not examined. The review also
  noted, by reasoning only, that the model learns of a timeout at the next output beat, so for
  that time it can count a timed-out camera as present when it takes m.
- The new follow-ups fit the gate-level time by their placement: every bench run simulates at
  most the 491 us of `reset_mode_b`, which passed at gate level. The margin to sign-off's 20
  minutes on the final netlist is small: in release 1.7's release run the longest took 999.8 s
  of 1,200 (`backpressure`, all-ones start), and `workload_a` with `short_embedded_lost_start`
  868 to 875 s. The case with `ROW_TIMEOUT` 25000, a
  lead of 22,000 cycles and a frame every 12 line times passed once as a directed run and is
  not in the testbench.
- A frame that an absent camera holds for the next output frame, and its later frames, keep
  their lines in the camera's ring, so the camera stalls (`cam_tready` low) until the output
  frame ends once the ring is full.
- The lockstep bench's random stimulus reaches the per-camera hold counts: against release 1.5's
  reference (one shared count) release 1.6's RTL mismatched on `cam_tready` on seeds 1 and 3.
  On release 1.7's RTL, against the reference with its rule, the release run's three seeds pass
  with release 1.5's compare counts (50,416,051, 52,652,805 and 51,662,858). Its three seeds gave the same compare counts
  before and after the earlier drain rules. It does
  not reach three parts of release 1.4's repairs either (ROW_TIMEOUT 0, a short embedded line cut by
  a start of frame, the status word's clear on the far reset only). The directed tests do.
- Under the timer rule a stopped camera is made absent again in every output frame, so with
  short frames (a frame height of 1 and a delay-2 camera alone, the case of
  `delayed_camera_alone`) each output frame takes the timeout plus its rows, longer than a 30 us
  frame period, and the running camera's `cam_tready` falls for part of each frame. With real
  frames the timeout is two lines against 64 of blanking.
- Mutant survivors 17 and 19 stay. 17 leaves the status request synchronizer unreset; it changes
  the ports only after a reset released in test mode, and the test that killed it made the
  testbench's compile take over ten minutes in the sign-off's simulator, so it was left out
  (tools/README.rst). 19 leaves camera 5's FIFO write-side catch flops unreset, so that side
  would not see a core reset; no test has been written for it. The mutant check passes its bars.
- The link reset check and the crossing check see the far-reset structure only at the
  synchronizers; the phantom-free handshakes rest on the toggle synchronizers' four stages
  against the far reset's two or three, and on the core and axi resets staying low at least 24 ns
  longer than the ts end needs to enter its reset. Zero-delay simulation cannot show a phase
  race of either kind.
- After a core reset the ingress FIFO takes up to 3 beats before `cam_tready` falls, and the
  reset clears them; if rx_clk stopped during `rst_n`, `cam_tready` would stay high until it ran.
- Thin margins on run 60: the root phase has 0.20 ps to spare at SS; hold is +3.2 ps at FF, at
  camera 6's line bank SRAM data input, under the repair's margins (10 ps on global routes, 8 ps
  on the extracted layout, where the flow read +8.1 ps); the cell area has 25.0 um2 to its goal.
  Any change to the root cells, their wires, the buffers on their held inputs
  or the flops beside them needs the phase search (`scripts/root_phase_search.tcl`) again, and a
  change that moves the wires needs the eco stage again.
- The power goal was set after release 1.6's run 57, which drew 35.652 mW, 195 uW more than run
  52; the goal left from release 1.5 (35.55 mW) was missed, and release 1.7 keeps the goal set
  after run 57. Run 60 draws 35.534 mW over `workload_a`'s own 150,002 ns, 118 uW less than run
  57 over its whole `workload_a` run, which then had no follow-up. Neither difference was split
  by `make power-groups`.
- Static IR drop is 1.56% on VDD and 1.67% on VSS on run 60, in the top rows at the north-east
  (225.2, 213.0 um and 227.1, 217.6 um). Release 1.2's M8 and M9 straps are
  kept, because moving them moves the supply pins (design review R1); the chip's grid may drop
  1.33% at most on VSS at this power (integration notes).
- Coverage does not reach the hold count's load for m = 1, a camera exactly one line delay below
  the smallest present; every test of the hold has m = 0 or 2.
- The spares are untried by a change (design review R6 and R7).
- The router's detailed route does not always repeat between builds of one commit. The working
  tree's build of run 52 and the release run's clean checkout, both from empty build folders,
  gave identical layouts and views; a third build, in a folder that had run the floorplan before
  and beside another flow, differed in 522 lines of its routed DEF and in its views at the
  second decimal, which sign-off's rebuilt check allows (tool notes, *Routing*). The cause was
  not found.
- Two tables of the specification's spare cell section (the kinds and the units) are malformed
  reStructuredText, a cell being wider than its column, and render as plain text.
- Unchanged from earlier releases: `read_word_idle` leaves the ports unchanged and its proof gave
  no answer; no run cuts the first embedded line after a core reset; the model fills a short
  line's zeros at once while the RTL takes up to 32 cycles; the router drops the trunk's
  double-width rule; the rtl check rests 774 of 42,124 compare points on random simulation.
- CI: `.ci/run` on a fresh clone of commit e88b73b, without HOME and at the lowest priority, passed in 2,932 s (49 minutes), beside the release run for its first ten minutes and beside nothing after, so it misses the 20-minute aim; its mutant run took 2,928 s of it.

## Ingress FIFO depth

`ca_pkg::FIFO_DEPTH` must be 8, 16 or 32, since the FIFO's Gray pointers wrap at a power of two,
and elaboration refuses any other depth. The trial synthesis set it to 8. The same flow placed 65,190
cells at depth 8, 70,420 at 16 and 81,298 at 32 (taps left out), so depth 8 came
nearest the first plan's 50,000. The block still had about 30% more cells than that plan,
which the specification now corrects to run 19's count:
it has 13,578 registers against the plan's 11,000, registers are kept one to one
with the RTL, and the full and half adder cells are barred for timing. No function
was cut or padded to reach a size. See [runs/fifo_depth.rst](runs/fifo_depth.rst).

## Test command

    .ci/run

It installs the system packages it needs and runs `make -j 4 ci`, which does the
following, the function checks beside the flow:

- `signoff run signoff/capture_aligner.toml --only lock,design,bench,coverage,mutants`
  on the RTL and testbench
- synthesis, floorplan and placement with the checks that stop the flow on a
  constraint that matches nothing, an unconstrained endpoint, an illegal macro,
  an unconnected supply or a supply rail end farther than one strap pitch from a strap
  via (`make flow-cases` shows each one stopping it)
- the slow-corner timing of each mode, the floorplan and scan check and its spoiled
  case
- the equivalence of the placed netlist with the RTL, in two chained proofs
- `signoff run ... --early` on the placed DEF

The function checks of release 1.1's configuration belong to its rebuild (`make
release-1.1`), not to CI. The function checks run with 14 jobs (`FUNCTION_JOBS`), since the
flow beside them ends within a few minutes and the mutant run, which sets the time, waits for
free jobs. On a fresh clone of commit e88b73b without HOME, at the lowest priority, `.ci/run` passed in 2,932 s. Release 1.3's commit f419da6 had taken 19 min 48 s alone. No check,
mutant or testbench run was dropped. The lockstep bench, which takes release 1.1's RTL from the
history, runs in `make signoff`.

`make signoff` (outside CI, 3 h 17 min on 8 threads in release 1.7's release run) signs off release 1.7. It runs the
back end to GDS (synthesis, floorplan, placement, clock tree, route, the eco stage and the
final database), the hand-off views, the whole sign-off with `signoff/capture_aligner.toml`,
the project's own checks of the layout (the spare check among them) and of its views (the
drop-in check among them) with their spoiled cases, the
shared-edge runs with the link reset check, the switching, scan shift, four-state and FIFO
depth simulations, and the lockstep bench with
its two mutants (`make lockstep lockstep-mutants`, which takes release 1.1's RTL from the
history and applies the repairs' patches in `tb/lockstep/repairs`). `make signoff SIGNOFF_FLAGS="-j 8 --record"` also renews `runs/signoff.csv`, and a
release run (`--release`) compares its figures with that record, so it runs at a commit
that holds the record. `make handoff` writes the views for chip integration to
`build/flow/handoff/` and checks them, and `make handoff-commit` copies the abstract and the
timing views to `handoff/`. `make release-1.0` to `make release-1.4` rebuild the earlier
releases (see Status). `make spare-map` writes `doc/spares.csv` from the
final layout. `make power-groups`, `make cell-classes` and `make density-map` give
the analysis tables of a sign-off folder and a final layout (`ANALYSIS_*` variables).

## Tools

The machine's `signoff` command is the project's sign-off and is required. It is configured
in `signoff/capture_aligner.toml`, which includes the specification's locked limits in
`signoff/capture_aligner.limits.toml` and the modes, macros, ports and crossings in
`signoff/capture_aligner.common.toml`, and holds release 1.7's goals. The synthesis, layout,
equivalence and simulation tools, their versions and the step each one runs are in
[tools/README.rst](tools/README.rst); OpenROAD draws the pictures and runs the project's own
checks, and KLayout merges the GDS. Verilator runs the testbench under sign-off.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | reference model used by the testbench |
| tb/ | top-level testbench, the link reset check, the project's own SRAM models (tb/models) and the lockstep bench against release 1.1 with the repairs (tb/lockstep) |
| tests/ | switching, scan shift and four-state simulations (tests/switch), the FIFO depth bench (tests/fifo), and the spoiled inputs that the own checks must fail on (tests/cases) |
| constraints/ | the SDC of each mode, arranged by clock and interface |
| flow/ | Tcl flow library, one script per stage (floorplan, place, cts, route, eco, finish), settings per stage, the hand-off and the release rebuilds |
| scripts/ | the project's own checks of the layout and the analysis tables |
| signoff/ | sign-off configuration and locked limits; a pending list when something is open |
| tools/ | tool command lines, synthesis script, layout hooks, mutant proofs and tool notes |
| doc/ | specification, interface, design review, integration notes, pin tables and the spare map |
| handoff/ | the block's abstract and timing views of release 1.7, written by `make handoff` and copied by `make handoff-commit` |
| runs/ | runs table, run records and the recorded sign-off figures (signoff.csv) |
