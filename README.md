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

The picture is the final layout of back-end run 17 (commit 3ea26b4, `make doc-picture`,
which renders `build/flow/final.def` with `flow/picture.tcl`; signal routing on M3 and
above, no rails). Run 18 has the same placement with a clock tree of slvt cells. The eight line
banks stand in the northeast as four back-to-back pairs, the store banks against the
array's west side, the camera lanes in the west region, and the bank interfaces at the
channel bottoms along the south band. The placed design is in
[doc/images/layout_placed.png](doc/images/layout_placed.png).

The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the design review table is
[doc/design_review.rst](doc/design_review.rst), and chip integration is covered by
[doc/integration.rst](doc/integration.rst), with the pin tables in [doc/pins](doc/pins)
and the hand-off views in [handoff/](handoff/). Run records are in [runs/](runs/).

## Targets and results

"Sign-off" figures come from the whole `make signoff SIGNOFF_FLAGS="-j 8 --record"` on
back-end run 18 (commit 8d443c1); the own checks, the hand-off views and the simulations
ran on the same layout. Figures that rest on the SRAMs' typical-only view are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Egress row of 5,120 beats | at most 5,499 cycles | 5,120 cycles in mode A and mode B | testbench `workload_a`, `workload_b` under sign-off |
| TREADY low to last beat | at most 8 beats | 6 | testbench `backpressure` |
| Setup, every mode and corner | met | +104.2 ps worst (func_a, SS) | sign-off slack, run 18 |
| Hold, every mode and corner | met | +8.7 ps worst (shift, FF, `isp_tready` to the burst scheduler) | sign-off slack, run 18 |
| Slew and capacitance | Liberty's limits | met, the scan enable's tree included | sign-off electrical, run 18 |
| core_clk insertion from pll_a | at most 350 ps | 321.0 ps at SS, 250.5 at TT, 212.9 at FF | `make final-checks`, run 18 |
| axi_clk insertion | at most 420 ps | 352.1 ps at SS | same |
| Clock skew per domain | at most 80 ps | core_clk 39.1 ps, axi_clk 11.5 ps at SS | same |
| core_clk phase at the root test mux | at least 473 ps | **missed at FF**: 473.12 ps from pll_a at SS, 473.06 at TT, 472.96 at FF; 473.5 ps in the switching simulation | `make final-checks`, run 18; switching simulation on the RTL and the final netlist |
| Clock switch completion | within 16 pll_b cycles | 9.79 cycles (140 switches on the RTL, 100 on the final netlist) | switching simulation, run 18 |
| Outline (goal) | die at most 70,000 um2 | 311.7 x 223.8 um, 69,765 um2 | sign-off goals, run 18 |
| Outline and utilization | about 1.4:1, 54% at start | core 307.4 x 219.5 um (1.40:1), 54% at the floorplan, 56.9% final | `make final-checks`, run 18 |
| SLVT share | at most 25% | 2.2% of 69,001 logic cells | same |
| Scan chains | 16, within 5% | 16 chains of 848 and 849 flops (0.1%), each ending on a core_clk flop | same; scan shift simulation |
| Signal routing | M1 to M7 | M2 to M7, 0 router violations | run 18 |
| Power | with the workload's activity | 46.50 mW (`workload_a`, func_a, TT) | sign-off power, run 18 |
| Static IR drop | at most 3% per rail | 2.56% (VDD) and 2.68% (VSS) | sign-off ir, run 18 |
| DRC and LVS | no error beyond a stock block's | DRC passes (258 rules on 148 of the die's 736 windows; 50,511 markers in 16 rules that stock blocks break too are not judged); LVS passes (0 shorts, 0 of 69,817 nets open) | sign-off drc and lvs, run 18 |
| Line and branch coverage | at least 90% | 99.10% and 97.95% | sign-off coverage, run 18 |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30 (1 proved equivalent), 18 of 20 (5 equivalent, 1 set aside) | sign-off mutants, run 18 |

Cells at each stage of run 18, taps, decaps and fillers left out:

| Stage | Cells |
|---|---|
| Synthesized | 60,586 (13,596 registers) |
| Placed, scan stitched | 65,165 |
| Clock tree built | 66,152 |
| After the tree's repair | 66,709 |
| After the repair on global routes | 68,514 |
| Final, after the eco stage | 69,001 (3,176 of them hold cells) |

## Status

The block is not signed off. The whole `make signoff` on back-end run 18 gave SIGNOFF
PASS from the sign-off command (29 checks passed, the outline goal and the rebuilt
hand-off views among them; frozen, antenna, levels, faults and record had nothing to
judge) and wrote [runs/signoff.csv](runs/signoff.csv), but the own root phase check
fails at FF. `signoff/pending` lists it.

The phase at the root test mux misses its 473 ps at FF by 0.04 ps and stands in
`signoff/pending`. Until this session the own clock tree, root phase and cell mix
checks timed the layout without its wire parasitics: the extraction never reached the
timer. With the wires, run 17 put core_clk's sinks 368 to 412 ps after the pll_a pin at
SS, over the specification's 350 ps. Run 18 builds the tree from slvt buffers, which
meets the insertion target at every corner and leaves the root phase 0.04 ps short at
FF. No master of the five cells on the pll_a path that fits their sites reached 473 ps
in the timer. See [runs/clock_insertion.rst](runs/clock_insertion.rst).

The flow repairs hold at its causes: a census of run 12's 14,241 hold cells by path
class showed two thirds of them on scan hops with 23 to 26 ps of slack before repair,
added by a blanket 30 ps margin. The margins now follow the measured change from global
routes to the extracted layout, and the eco stage repairs hold again on the extracted
layout. See [runs/hold_repair.rst](runs/hold_repair.rst). The whole sign-off on run 17
(commit 3ea26b4, from a clean checkout) ended in SIGNOFF PASS with the outline goal, and
its own checks passed then, before the check of the wires was mended.

RTL freeze was declared at commit 20f7f48. Three RTL changes followed, each for a failing
test: the seven core_clk registers that axi_clk registers read now hold across the
shared core/axi edges (a bound check in every testbench run, `make -f tools/sim.mk
sim-edge`), a re-enabled camera's open frame now ends short instead of losing the bank's
state, and the core_clk readers of the axi phase read a copy of the divider clocked at a
leaf (design review C1 and C3, and the hold record). The outline is fixed in rows and
sites at the freeze's size, so that the pins stay where their tables put them.

Release 1.0 has not been made. The hand-off views, the pin tables and the tests of the
surviving mutants are in place; the release waits for the root phase.

Open items and weaknesses:

- The root phase at FF, above. The design's window is narrow: the phase must lie within
  0.5 ps of half of pll_a's period in both the early and the late arrivals.
- 1,636 of run 17's 4,130 hold cells served functional paths that only shift times,
  between the receive, time base and axi trees and the core_clk tree, which scan_clk
  reaches 80 to 135 ps apart at FF. Aligning the trees in shift broke hold at the scan
  inputs (run 15) and was taken out; a shift-mode exception on the scan flops' D inputs
  was not taken.
- The planned double-width rule of the clock trunk is not in the layout: the router
  writes such wires at least width without the extra spacing on this kit.
- The layout has about 69,000 logic cells against the plan's 50,000.
- Mutants that survive sign-off's draw: the AXI read register loaded in idle cycles
  (looks equivalent at the ports; its proof in `make mutant-proofs` gave no answer within
  its budget) and the servo's schedule offset loaded while no setting is valid (it
  reloads the last written offset, so it looks equivalent at the ports; not proved, and
  no test).
- The south band east of the bank array is nearly empty after placement, where the
  plan put the row merger; the merger sits at the bank channel bottoms instead.
- The parser keeps its own frame parity, which only a core reset clears: after software
  clears `FRAME_CNT` following an odd number of frames, the next embedded line goes to
  the store bank opposite to the one that the interface's parity rule gives. No run
  covers it.

## Ingress FIFO depth

The trial synthesis set `ca_pkg::FIFO_DEPTH` to 8. The same flow placed 65,190
cells at depth 8, 70,420 at 16 and 81,298 at 32 (taps left out), so depth 8 comes
nearest the planned 50,000. The block still has about 30% more cells than planned:
it has 13,578 registers against the plan's 11,000, registers are kept one to one
with the RTL, and the full and half adder cells are barred for timing. No function
was cut or padded to reach a size. See [runs/fifo_depth.rst](runs/fifo_depth.rst).

## Test command

    .ci/run

It installs the system packages it needs and runs `make -j 4 ci`, which does the
following, the function checks beside the flow:

- `signoff run signoff/capture_aligner.toml --only lock,design,bench,coverage,mutants`
- synthesis, floorplan and placement with the checks that stop the flow on a
  constraint that matches nothing, an unconstrained endpoint, an illegal macro or
  an unconnected supply (`make flow-cases` shows each one stopping it)
- the slow-corner timing of each mode, the floorplan and scan check and its spoiled
  case
- the equivalence of the placed netlist with the RTL, in two chained proofs
- `signoff run ... --early` on the placed DEF

`make signoff` (outside CI, about 90 minutes on 8 threads) runs the back end to GDS
(synthesis, floorplan, placement, clock tree, route, the ECO stage and the final
database), builds the hand-off views, runs the whole sign-off, the project's own checks
of the final layout and of the views with their spoiled cases, and the shared-edge,
switching, scan shift and four-state simulations on the RTL and the final netlist. `make signoff SIGNOFF_FLAGS="-j 8 --record"` also renews
`runs/signoff.csv`.

`make handoff` writes the views of the block for chip integration from the final layout
to `build/flow/handoff/` and checks the abstract and the timing views against the layout.
Then `make handoff-commit` copies the abstract and the timing views to `handoff/`. The
views are listed in the hand-off section of the integration notes.

## Tools

The machine's `signoff` command is the project's sign-off and is required. It is
configured in `signoff/capture_aligner.toml`, which includes the specification's
locked limits in `signoff/capture_aligner.limits.toml`. The synthesis, layout,
equivalence and simulation tools, their versions and the step each one runs are in
[tools/README.rst](tools/README.rst); OpenROAD draws the pictures and runs the
project's own checks, and KLayout merges the GDS. Verilator runs the testbench under
sign-off.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | reference model used by the testbench |
| tb/ | top-level testbench and the project's own SRAM models (tb/models) |
| tests/ | switching, scan shift and four-state simulations (tests/switch), and the spoiled inputs that the own checks must fail on (tests/cases) |
| constraints/ | the SDC of each mode, arranged by clock and interface |
| flow/ | Tcl flow library, one script per stage (floorplan, place, cts, route, eco, finish), settings per stage |
| scripts/ | the project's own checks of the layout |
| signoff/ | sign-off configuration, locked limits and the pending list |
| tools/ | tool command lines, synthesis script, layout hooks and tool notes |
| doc/ | specification, interface, design review and integration notes |
| handoff/ | the block's abstract and timing views, written by `make handoff` and copied by `make handoff-commit` |
| runs/ | runs table, run records and the recorded sign-off figures (signoff.csv) |
