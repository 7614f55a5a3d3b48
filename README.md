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

The picture is the final layout of back-end run 12 (commit 38c2e77, `make doc-picture`,
which renders `build/flow/final.def` with `flow/picture.tcl`; signal routing on M3 and
above, no rails). The eight line banks stand in the northeast as four back-to-back
pairs, the store banks against the array's west side, the camera lanes in the west
region, and the bank interfaces at the channel bottoms along the south band. The
placed design is in [doc/images/layout_placed.png](doc/images/layout_placed.png).

The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the design review table is
[doc/design_review.rst](doc/design_review.rst), and chip integration is covered by
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Targets and results

Figures name the run that made them. "Sign-off" figures come from the whole
`make signoff` on back-end run 12 (the layout of commit 38c2e77, every stage rebuilt
from synthesis); the own checks ran on the same layout. Figures that rest on the SRAMs'
typical-only view are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Egress row of 5,120 beats | at most 5,499 cycles | 5,120 cycles in mode A and mode B | testbench `workload_a`, `workload_b` under sign-off |
| TREADY low to last beat | at most 8 beats | 6 | testbench `backpressure` |
| Setup, every mode and corner | met | +31.3 ps worst (func_a, SS) | sign-off slack, run 12 |
| Hold, every mode and corner | met | +1.3 ps worst (shift, FF, `scan_in[2]` to a scan input) | sign-off slack, run 12 |
| Slew and capacitance | Liberty's limits | met, the scan enable's tree included | sign-off electrical, run 12 |
| core_clk insertion from pll_a | at most 350 ps | 275.1 ps at SS, 202.0 at TT, 161.2 at FF | `make final-checks`, run 12 |
| axi_clk insertion | at most 420 ps | 300.8 ps at SS | same |
| Clock skew per domain | at most 80 ps | core_clk 62.9 ps, axi_clk 22.4 ps at SS | same |
| core_clk phase at the root test mux | at least 473 ps | 473.19 ps from pll_a at SS, 473.35 at TT, 473.41 at FF; 473.5 ps in the switching simulation | `make final-checks`, run 12; switching simulation on the RTL and the final netlist |
| Clock switch completion | within 16 pll_b cycles | 9.79 cycles (140 switches on the RTL, 100 on the final netlist) | switching simulation, run 12 |
| Outline and utilization | about 1.4:1, 54% at start | 307.4 x 219.5 um, 54% at the floorplan, 58.0% final | `make final-checks`, run 12 |
| SLVT share | at most 25% | 1.8% of 80,063 logic cells | same |
| Scan chains | 16, within 5% | 16 chains of 848 and 849 flops (0.1%), each ending on a core_clk flop; all shift intact on the final netlist | same; scan shift simulation |
| Signal routing | M1 to M7 | M2 to M7, 0 router violations | run 12 |
| Power | with the workload's activity | 46.65 mW (`workload_a`, func_a, TT) | sign-off power, run 12 |
| Static IR drop | at most 3% per rail | 2.26% (VDD) and 2.42% (VSS) | sign-off ir, run 12 |
| DRC and LVS | no error beyond a stock block's | DRC passes (258 rules on 148 of the die's 736 windows; 48,733 markers in 16 rules that stock blocks break too are not judged); LVS passes (0 shorts, 0 of 80,879 nets open) | sign-off drc and lvs, run 12 |
| Line and branch coverage | at least 90% | 98.95% and 97.76% | sign-off coverage, run 12 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30 (1 proved equivalent), 16 of 20 (3 equivalent, 2 set aside) | sign-off mutants, run 12 |

## Status

The block is signed off. The whole `make signoff SIGNOFF_FLAGS="-j 8 --record"` on
back-end run 12 ended in SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt,
levels, faults and record had nothing to judge) and wrote
[runs/signoff.csv](runs/signoff.csv). In that target the cell mix check's spoiled case
could not spoil the final layout (its script stopped at the hold cells on the scan
path); the script was mended. A second whole `make signoff` on the code of commit
614acdf then passed in every part: SIGNOFF PASS with 29 checks (record within 2% of
the recorded figures), the own checks of the final layout and their spoiled cases,
and the simulations on the RTL and the final netlist. `signoff/pending` is empty.
Excerpts of the report are in [runs/third_pass.rst](runs/third_pass.rst).

RTL freeze is declared at commit 20f7f48. Synthesis of that commit gives 60,308 cells,
13,594 of them registers, and 36,140.2 um2 of cell area, which keeps the 307.4 x 219.5 um
outline at 54% utilization when the floorplan starts. From that commit on, an RTL change
needs a reason from a report, a review or a failing test.

Open items and weaknesses:

- The phase at the root test mux has 0.19 ps of margin at SS. It rests on an ECO that
  sizes the pll_a switch gate (ICGx1 LVT) and the root mux's NOR2 (SLVT) on the routed
  layout, and any change to the switch's wires can move it by that much; the phase
  check runs on every final layout. See [runs/third_pass.rst](runs/third_pass.rst).
- Hold at FF has 1.3 ps of margin on one scan input path in shift and 4.5 ps on an
  SRAM data input in the functional modes. The flow repairs hold to 30 ps on global
  routes; the scan inputs whose functional-mode setup has less than 100 ps to give
  get no extra port margin.
- The planned double-width rule of the clock trunk is not in the layout: the router
  writes such wires at least width without the extra spacing on this kit.
- The layout has about 88,600 cells after the tree and hold repair (11,700 hold
  buffers), against the plan's 50,000.
- Mutants that survive: a parser end flag that needs a FIFO backlog at two given beats
  of the embedded line, an unreset pointer synchronizer stage that only scan_clk edges
  in test mode could show, the servo's camera register when a timestamp meets a re-arm
  in one ts_clk cycle, the packer's clear writing ring word 0 before a frame opens, a
  parity counter bit that needs 16,384 errors, and an AXI read register that is loaded
  in idle cycles too, which looks equivalent at the ports.
- The south band east of the bank array is nearly empty after placement, where the
  plan put the row merger; the merger sits at the bank channel bottoms instead.

## Ingress FIFO depth

The trial synthesis set `ca_pkg::FIFO_DEPTH` to 8. The same flow placed 65,190
cells at depth 8, 70,420 at 16 and 81,298 at 32 (taps left out), so depth 8 comes
nearest the planned 50,000. The block still has about 30% more cells than planned:
it has 13,578 registers against the plan's 11,000, registers are kept one to one
with the RTL, and the full and half adder cells are barred for timing. No function
was cut or padded to reach a size. See [runs/fifo_depth.rst](runs/fifo_depth.rst).

## Test command

    .ci/run

It installs the system packages it needs and runs `make ci`, which does the
following:

- `signoff run signoff/capture_aligner.toml --only lock,design,bench,coverage,mutants`
- synthesis, floorplan and placement with the checks that stop the flow on a
  constraint that matches nothing, an unconstrained endpoint, an illegal macro or
  an unconnected supply (`make flow-cases` shows each one stopping it)
- the slow-corner timing of each mode, the floorplan and scan check and its spoiled
  case
- the equivalence of the placed netlist with the RTL, in two chained proofs
- `signoff run ... --early` on the placed DEF

`make signoff` (outside CI, about an hour on 8 threads) runs the back end to GDS
(synthesis, floorplan, placement, clock tree, route, the ECO stage and the final
database), the whole sign-off, the project's own checks of the final layout with their
spoiled cases, and the switching, scan shift and four-state simulations on the RTL and
the final netlist. `make signoff SIGNOFF_FLAGS="-j 8 --record"` also renews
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
