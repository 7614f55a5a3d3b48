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

The picture is the final layout of release 1.2, back-end run 33 (`make doc-picture`, which
renders `build/flow/final.def` with `flow/picture.tcl`; signal routing on M3 and above, no
rails). The eight line banks stand
in the northeast as four back-to-back pairs, the store banks against the array's west side,
the camera lanes in the west region, and the bank interfaces at the channel bottoms along
the south band. The placed design is in [doc/images/layout_placed.png](doc/images/layout_placed.png).

The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the design review table is
[doc/design_review.rst](doc/design_review.rst), and chip integration is covered by
[doc/integration.rst](doc/integration.rst), with the pin tables in [doc/pins](doc/pins)
and the hand-off views in [handoff/](handoff/). Run records are in [runs/](runs/).

## Targets and results

Release 1.2 is the design that ships (Status). Its figures come from back-end run 33, the
mainline flow on the gated RTL to GDS. The figures that sign-off records (power, area, slack,
wire length) come from a recording run of those checks (`--record`) on run 33 in the working
tree at commit 6990be7, whose final DEF and views equal those of a clean checkout of that
commit; the own checks from `make final-checks` on the same layout; and DRC, LVS and IR drop
from the second release run in a clean checkout ([runs/release_1_2.rst](runs/release_1_2.rst)). Figures that rest on the SRAMs' typical-only
view are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Egress row of 5,120 beats | at most 5,499 cycles | 5,120 cycles in mode A and mode B | testbench `workload_a`, `workload_b` under sign-off |
| TREADY low to last beat | at most 8 beats | 6 | testbench `backpressure` |
| Setup, every mode and corner | met | +87.8 ps worst (func_a, SS) | sign-off slack, run 33 |
| Hold, every mode and corner | met | +13.3 ps worst (FF) | sign-off slack, run 33 |
| Slew and capacitance | Liberty's limits | met | sign-off electrical, run 33 |
| core_clk insertion from pll_a | at most 350 ps | 339.8 ps at SS, 251.8 at TT, 204.4 at FF (func_a) | `make final-checks`, run 33 |
| axi_clk insertion | at most 420 ps | 397.4 ps at SS | same |
| Clock skew per domain | at most 80 ps | core_clk 44.3 ps, axi_clk 20.5 ps at SS | same |
| core_clk phase at the root test mux | at least 473 ps | 473.23 ps from pll_a at SS, 473.25 at TT, 473.25 at FF; 473.5 ps in the switching simulation | `make final-checks`; switching simulation on the final netlist |
| Clock switch completion | within 16 pll_b cycles | 9.79 cycles (100 switches on the final netlist) | switching simulation |
| Outline (goal) | die at most 70,000 um2 | 307.1 x 220.6 um, 67,743 um2 | sign-off goals |
| Outline and utilization | about 1.4:1, 54% at start | core 302.8 x 216.3 um (1.40:1) derived at 54% from the synthesized netlist, 56.9% placed, 57.7% final | `make check`, `make final-checks` |
| Power (goal) | at most 42.0 mW, with the workload's activity | 35.10 mW (`workload_a`, func_a, TT) | sign-off power and goals, run 33 |
| Cell area (goal) | at most 9,100 um2 | 9,027.0 um2 | sign-off placement and goals, run 33 |
| SLVT share | at most 25% | 3.4% of 61,736 logic cells | `make final-checks` |
| Scan chains | 16, within 5% | 16 chains of 846 to 847 flops (0.1%), each starting on an ungated core_clk flop and ending on a core_clk flop | same; scan shift simulation |
| Signal routing | M1 to M7 | M2 to M7, 0 router violations | eco stage, `make check` |
| Static IR drop | at most 3% per rail | 1.90% (VDD) and 2.23% (VSS) | sign-off ir, second release run |
| DRC and LVS | no error beyond a stock block's | DRC passes (143 of the die's 713 windows); LVS passes | sign-off drc and lvs, release run |
| Line and branch coverage | at least 90% | 99.15% and 97.98% of the gated RTL | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30 and 18 of 20; of the three survivors two change the ports and the lockstep bench catches them, one (`read_word_idle`) leaves them unchanged (tools/README.rst) | sign-off mutants; `make lockstep-mutants` |

| Stage | Cells |
|---|---|
| Synthesized | 51,230 (13,572 registers, 355 clock gates) |
| Placed, scan stitched | 55,496 |
| Final, after the eco stage | 61,736 (4,823 of them hold cells) |

## Release 1.2 against release 1.1

Release 1.1's figures are those of its ECO layout (its sign-off, and the analysis record of
its layout); release 1.2's are run 33's. Power is sign-off's at TT with the activity of
`workload_a`, split by `make power-groups`, and the hold cells are the project's census
(`make cell-classes`), not a sign-off figure.

| Figure | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|
| Power, total | 46.46 mW | 35.10 mW | sign-off power |
| Macros (Liberty dynamic, and the 26.0 mW adder) | 1.68 + 26.00 mW | 1.68 + 26.00 mW | `make power-groups` |
| Clock tree | 5.54 mW | 2.56 mW | same |
| Register clock pins | 11.18 mW | 2.83 mW | same |
| Other register power | 0.21 mW | 0.24 mW | same |
| Logic | 0.52 mW | 0.42 mW | same |
| Leakage, cells and macros | 1.33 mW | 1.37 mW | same |
| Cell area | 9,661.0 um2 | 9,027.0 um2 | sign-off placement |
| Enable muxes | 11,054 cells, 1,014.2 um2 | 1,118 cells, 111.0 um2 | `make cell-classes` |
| Clock tree cells | 458, 112.6 um2 | 1,387, 302.0 um2 | same |
| Logic cells | 69,015 | 61,736 | same |
| Hold cells (short in shift only) | 3,246 (1,750) | 4,823 (433) | census |
| Wire length | 506,898 um | 444,229 um | sign-off routing |
| Setup, worst | +81.3 ps | +87.8 ps | sign-off slack |
| Hold, worst | +11.9 ps | +13.3 ps | sign-off slack |
| core_clk insertion at SS | 344.3 ps | 339.8 ps | `make final-checks` |
| axi_clk insertion at SS | 363.0 ps | 397.4 ps | same |
| Root phase at SS, TT, FF | 473.29, 473.13, 473.15 ps | 473.23, 473.25, 473.25 ps | same |
| Die | 311.7 x 223.8 um | 307.1 x 220.6 um | sign-off placement |

The clock gates took 8.4 mW out of the register clock pins and 3.0 mW out of the clock tree,
whose gated branches stand still with their registers. The feedback muxes went, but the tree
gained 929 cells for the gated branches, and the registers without a mux on their data path
need more hold cells: 1,480 on endpoints short in a functional mode against 565. The trees met
in shift took the shift-only hold cells from 1,750 to 433.

## Status

Release 1.2 is the design that ships and is signed off: release 1.1's function in a new
layout (back-end run 33) with 24.5% less power and 6.6% less cell area, on a smaller die.
Commit f823b47 holds its recorded figures and hand-off views; later commits change documents,
the tool notes and one spoiled case of the own checks. A clean checkout of commit 7506306
under the project's tree ran `make -j 4 signoff SIGNOFF_FLAGS="-j 8 --release"`: SIGNOFF PASS,
30 checks passed (lock 3 of 3, rebuilt views 7 of 7, the record's 16 figures, the goals 4 of 4,
rtl, crossings, DRC, LVS, IR, gatesim and mutants among them). In the same make the own checks
of the layout (14 runs), the shared-edge, switching, scan shift and four-state simulations and
the lockstep bench with its two mutants passed, but the spoiled case of the cell mix check
failed, because its spoil script stopped where the flop after the first chain start is a
lockup latch, so that make exited 1. Commit dc88254 mends the spoil script, not the check. The whole release make then ran again
from the same clean checkout at commit dc88254 and exited 0 after 110 minutes: SIGNOFF PASS
with 30 checks, and every own check, spoiled case, simulation and lockstep run passed
([runs/release_1_2.rst](runs/release_1_2.rst)). Later commits change documents only.
The first release run of release 1.2, at commit 685ca9b on run 31, failed the rtl check,
which could not read the gated FIFO and queue storage as registers (design review P10).
Release 1.1 (commit 877506b) and release 1.0 (commit ed9327c) stay buildable:
`make release-1.1` and `make release-1.0` take each release commit's files from git into a
folder of its own under `build/` and run that commit's `make signoff` with its own
configuration and the release bars. From a clean checkout of commit 810eaa6,
`make release-1.1` gave SIGNOFF PASS for release 1.1 (30 checks passed, its rebuilt views
7 of 7 and its recorded figures 16 of 16 among them; lock not applicable in that folder,
which has no locked files to compare), and every own check, spoiled case and simulation of
that commit's `make signoff` passed, in 113 minutes. `make release-1.0` was not run.
[runs/signoff.csv](runs/signoff.csv)
holds the recorded figures of release 1.2.

Earlier history: run 19's root phase fix (runs/clock_insertion.rst), the hold repair at its
causes (runs/hold_repair.rst), and RTL freeze at commit 20f7f48 with the three RTL changes
after it (the design review).

## Release 1.2

Release 1.2 has the function of release 1.1 in a new layout with less power and cell area.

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

- The root phase has 0.23 ps to spare at SS and 0.25 ps at TT and FF on the final layout. It
  moves with any change near the root: run 27's masters met it at 473.06 ps at FF, and after
  the chain fixes of runs 28 to 30 they left 472.98 ps; run 32's RTL change left 472.13 ps at
  SS through the buffer on `test_mode` at the switch NOR3. Any change to the root cells, their
  wires, the buffers on their held inputs or the flops beside them needs the phase search
  (`scripts/root_phase_search.tcl`) again. The fix rests on how the timer merges slews at
  the NOR3 (runs/clock_insertion.rst), not on a change of the circuit's edges.
- axi_clk's insertion at SS is 397.4 ps against 420, 34.4 ps more than release 1.1's:
  the axi tree's registers now sit behind 39 group gates. core_clk's skew at SS rose from
  28.6 ps on run 31 to 44.3 ps on run 33 (limit 80), with the line bank queue's registers
  the earliest.
- Hold cells rose from 3,246 to 4,823. Registers without a feedback mux have shorter
  data paths (1,480 cells on endpoints short in a functional mode after the tree, against
  565), and 2,910 serve endpoints short in no mode after the tree, which the margins on
  global routes and the repair on the extracted layout add. The shift-only ones fell to 433.
- Static IR drop rose from run 31's 1.74% and 1.95% to 1.90% and 2.23% on run 33, at a lower
  power, with the worst point in the top row at the north-east, 28 um north of the last M8
  strap. It leaves the chip's grid 0.77% on VSS (integration notes). The cause was not
  looked into further.
- Release 1.2 does not drop in for release 1.1 at chip level: the derived outline moved
  every pin along its edge, and both neighbours must take the new pin tables.
- Four mutants of the draw on the gated RTL survive as equivalent at the ports, with
  written reasons; their proofs (`make mutant-proofs`) gave no answer within 600 s, as did
  the older `read_word_idle` proof.
- Unchanged from earlier releases: no run cuts the first embedded line after a core reset,
  none places a cut between word 31's forming and its write, and the model fills a short
  line's zeros at once while the RTL takes up to 32 cycles. Mutant 113 of release 1.1's
  draw survived there. The router drops the trunk's double-width rule. The rtl check rests
  733 of 41,413 compare points on random simulation (its note).
- The plan's power estimate (38.5 mW) came out above sign-off's 35.10 mW, and its area
  estimate (8,950 um2) below the 9,027.0 um2 measured, because the tree's growth and the
  hold cells were left out of it (design review P3 and P4).

## Ingress FIFO depth

The trial synthesis set `ca_pkg::FIFO_DEPTH` to 8. The same flow placed 65,190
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
  constraint that matches nothing, an unconstrained endpoint, an illegal macro or
  an unconnected supply (`make flow-cases` shows each one stopping it)
- the slow-corner timing of each mode, the floorplan and scan check and its spoiled
  case
- the equivalence of the placed netlist with the RTL, in two chained proofs
- `signoff run ... --early` on the placed DEF

The function checks of release 1.1's configuration now belong to its rebuild (`make
release-1.1`), not to CI. On a fresh clone of commit d6ba7ba without HOME, beside the release run's sign-off, `.ci/run` passed in 28 min 13 s, and alone on a fresh clone of commit ad7d7b8 in 23 min 26 s (commit 685ca9b: 20 min 50 s and commit 2ad311e: 14 min 44 s, each beside a release run). The mutant run sets that time. The lockstep bench, which takes release 1.1's RTL from the history, runs in `make
signoff`.

`make signoff` (outside CI, about two hours on 8 threads) signs off release 1.2. It runs the
back end to GDS (synthesis, floorplan, placement, clock tree, route, the eco stage and the
final database), the hand-off views, the whole sign-off with `signoff/capture_aligner.toml`,
the project's own checks of the layout and of its views with their spoiled cases, the
shared-edge, switching, scan shift and four-state simulations, and the lockstep bench with
its two mutants (`make lockstep lockstep-mutants`, which takes release 1.1's RTL from the
history). `make signoff SIGNOFF_FLAGS="-j 8 --record"` also renews `runs/signoff.csv`, and a
release run (`--release`) compares its figures with that record, so it runs at a commit
that holds the record. `make handoff` writes the views for chip integration to
`build/flow/handoff/` and checks them, and `make handoff-commit` copies the abstract and the
timing views to `handoff/`. `make release-1.0` and `make release-1.1` rebuild the earlier
releases (see Status). `make power-groups`, `make cell-classes` and `make density-map` give
the analysis tables of a sign-off folder and a final layout (`ANALYSIS_*` variables).

## Tools

The machine's `signoff` command is the project's sign-off and is required. It is configured
in `signoff/capture_aligner.toml`, which includes the specification's locked limits in
`signoff/capture_aligner.limits.toml` and the modes, macros, ports and crossings in
`signoff/capture_aligner.common.toml`, and holds release 1.2's goals. The synthesis, layout,
equivalence and simulation tools, their versions and the step each one runs are in
[tools/README.rst](tools/README.rst); OpenROAD draws the pictures and runs the project's own
checks, and KLayout merges the GDS. Verilator runs the testbench under sign-off.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | reference model used by the testbench |
| tb/ | top-level testbench, the project's own SRAM models (tb/models) and the lockstep bench against release 1.1 (tb/lockstep) |
| tests/ | switching, scan shift and four-state simulations (tests/switch), and the spoiled inputs that the own checks must fail on (tests/cases) |
| constraints/ | the SDC of each mode, arranged by clock and interface |
| flow/ | Tcl flow library, one script per stage (floorplan, place, cts, route, eco, finish), settings per stage, the hand-off and the release rebuilds |
| scripts/ | the project's own checks of the layout and the analysis tables |
| signoff/ | sign-off configuration and locked limits; a pending list when something is open |
| tools/ | tool command lines, synthesis script, layout hooks, mutant proofs and tool notes |
| doc/ | specification, interface, design review, integration notes and pin tables |
| handoff/ | the block's abstract and timing views of release 1.2, written by `make handoff` and copied by `make handoff-commit` |
| runs/ | runs table, run records and the recorded sign-off figures (signoff.csv) |
