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

The picture is the final layout of back-end run 19 (commit f52ad1a, `make doc-picture`,
which renders `build/flow/final.def` with `flow/picture.tcl`; signal routing on M3 and
above, no rails). The eight line banks stand in the northeast as four back-to-back
pairs, the store banks against the array's west side, the camera lanes in the west
region, and the bank interfaces at the channel bottoms along the south band. The placed design is in
[doc/images/layout_placed.png](doc/images/layout_placed.png).

The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the design review table is
[doc/design_review.rst](doc/design_review.rst), and chip integration is covered by
[doc/integration.rst](doc/integration.rst), with the pin tables in [doc/pins](doc/pins)
and the hand-off views in [handoff/](handoff/). Run records are in [runs/](runs/).

## Targets and results

Release 1.0 is commit ed9327c. Its figures come from back-end run 19, built from a clean
checkout of commit f52ad1a: the whole `make signoff` there (back end to GDS, hand-off views,
own checks with their spoiled cases, simulations), with the sign-off command run
`--record`, and then `signoff run signoff/capture_aligner.toml --release` from a clean
checkout of commit ed9327c after `make handoff`, which rebuilt the same layout. The
records are [runs/release_1_0.rst](runs/release_1_0.rst) and the runs table. Figures
that rest on the SRAMs' typical-only view are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Egress row of 5,120 beats | at most 5,499 cycles | 5,120 cycles in mode A and mode B | testbench `workload_a`, `workload_b` under sign-off |
| TREADY low to last beat | at most 8 beats | 6 | testbench `backpressure` |
| Setup, every mode and corner | met | +80.5 ps worst (func_a, SS, `scan_in[8]` to a trigger register's scan input) | sign-off slack, run 19 |
| Hold, every mode and corner | met | +11.9 ps worst (func_b, FF, a scan hop into a line bank register) | sign-off slack, run 19 |
| Slew and capacitance | Liberty's limits | met, the scan enable's tree included | sign-off electrical, run 19 |
| core_clk insertion from pll_a | at most 350 ps | 344.3 ps at SS, 262.5 at TT, 218.8 at FF | `make final-checks`, run 19 |
| axi_clk insertion | at most 420 ps | 363.0 ps at SS | same |
| Clock skew per domain | at most 80 ps | core_clk 39.1 ps, axi_clk 11.5 ps at SS | same |
| core_clk phase at the root test mux | at least 473 ps | 473.29 ps from pll_a at SS, 473.13 at TT, 473.15 at FF; 473.5 ps in the switching simulation | `make final-checks`, run 19; switching simulation on the RTL and the final netlist |
| Clock switch completion | within 16 pll_b cycles | 9.79 cycles (140 switches on the RTL, 100 on the final netlist) | switching simulation, run 19 |
| Outline (goal) | die at most 70,000 um2 | 311.7 x 223.8 um, 69,765 um2 | sign-off goals, run 19 |
| Outline and utilization | about 1.4:1, 54% at start | core 307.4 x 219.5 um (1.40:1), 54% at the floorplan, 56.9% final | `make final-checks`, run 19 |
| SLVT share | at most 25% | 2.2% of 69,069 logic cells | same |
| Scan chains | 16, within 5% | 16 chains of 848 and 849 flops (0.1%), each ending on a core_clk flop | same; scan shift simulation |
| Signal routing | M1 to M7 | M2 to M7, 0 router violations | run 19 |
| Power | with the workload's activity | 46.49 mW (`workload_a`, func_a, TT) | sign-off power, run 19 |
| Static IR drop | at most 3% per rail | 2.56% (VDD) and 2.68% (VSS) | sign-off ir, run 19 |
| DRC and LVS | no error beyond a stock block's | DRC passes (258 rules on 148 of the die's 736 windows; 50,509 markers in 16 rules that stock blocks break too are not judged); LVS passes (0 shorts, 0 of 69,885 nets open) | sign-off drc and lvs, run 19 |
| Line and branch coverage | at least 90% | 99.10% and 97.95% | sign-off coverage, run 19 |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30 (1 proved equivalent), 18 of 20 (5 equivalent, 1 set aside) | sign-off mutants, run 19 |

Cells at each stage of run 19, taps, decaps and fillers left out:

| Stage | Cells |
|---|---|
| Synthesized | 60,586 (13,596 registers) |
| Placed, scan stitched | 65,165 |
| Clock tree built | 66,152 |
| After the tree's repair | 66,709 |
| After the repair on global routes | 68,514 |
| Final, after the eco stage | 69,069 (3,250 of them hold cells) |

## Status

The block is signed off in modes func_a, func_b and shift on one layout, and release
1.0 is commit ed9327c. The sign-off command gave SIGNOFF PASS on run 19 in the
recording run (29 checks passed, the lock, the outline goal and the rebuilt hand-off
views among them) and with the release bars (30, the record's figures added). Every
own check, spoiled case and simulation of `make signoff` passed. `signoff/pending` is
gone, since nothing is open. [runs/signoff.csv](runs/signoff.csv) holds the recorded
figures.

Run 18 missed the phase at the root test mux by 0.04 ps at FF. The phase failed on the
spread between the early and the late arrivals, which the timer takes with the smallest
and the largest pin capacitance of each Liberty range. Most of it came from the root
NOR2 driving a BUFx24 root buffer. Run 19 is run 18's routed database through the eco
stage with five masters on the pll_a path found by a timer search
(`scripts/root_phase_search.tcl`): a NOR2xp67 root mux into a BUFx10 root buffer, an rvt NOR3 and an lvt pll pin buffer.
The eco stage now swaps masters before its hold repair and places and routes a master
of another footprint again. See [runs/clock_insertion.rst](runs/clock_insertion.rst).

The flow repairs hold at its causes: a census of run 12's 14,241 hold cells by path
class showed two thirds of them on scan hops with 23 to 26 ps of slack before repair,
added by a blanket 30 ps margin. The margins now follow the measured change from global
routes to the extracted layout, and the eco stage repairs hold again on the extracted
layout. See [runs/hold_repair.rst](runs/hold_repair.rst).

RTL freeze was declared at commit 20f7f48. Three RTL changes followed, each for a failing
test: the seven core_clk registers that axi_clk registers read now hold across the
shared core/axi edges (a bound check in every testbench run, `make -f tools/sim.mk
sim-edge`), a re-enabled camera's open frame now ends short instead of losing the bank's
state, and the core_clk readers of the axi phase read a copy of the divider clocked at a
leaf (design review C1 and C3, and the hold record). The outline is fixed in rows and
sites at the freeze's size, so that the pins stay where their tables put them.

## Release 1.0

Release 1.0 is commit ed9327c: the RTL, constraints and flow of commit f52ad1a, its
recorded sign-off figures and the documents. The hand-off views in [handoff/](handoff/)
are those of run 19, and `make handoff` rebuilds them with the GDS, netlists, SPEF,
SDC, database and switching report (see the integration notes). The runs behind it:

| Run | Commit | Result |
|---|---|---|
| `make signoff`, its sign-off command then run alone with `--record` | f52ad1a, clean checkout | SIGNOFF PASS, 29 checks; own checks, spoiled cases and simulations pass |
| `make handoff` | ed9327c, clean checkout | views rebuilt, abstract and view checks and their spoiled cases pass |
| `signoff run ... --release` | ed9327c, same checkout | SIGNOFF PASS, 30 checks, the record's 16 figures among them |
| Own checks, spoiled cases and simulations of `make signoff` | ed9327c, same checkout | pass |

Open items and weaknesses:

- core_clk's insertion at SS is 344.3 ps against 350, since the root mux and root
  buffer were sized for the phase. The phase has 0.13 ps to spare at TT.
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
  its budget), and the servo's schedule offset loaded while no setting is valid. The
  second only delays each offset write by one ts_clk cycle, which shows only for a
  timestamp that reaches the servo in that cycle. The interface leaves the order free
  there (table of concurrent requests), so no test within the specification tells it
  apart, and it stays a survivor.
- An embedded line cut short by an rx reset or a disable keeps its words in its bank
  without moving `STORE_STATUS`, so the next frame overwrites the bank that software is
  told to read. The interface states this from the RTL; no run covers it.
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
`runs/signoff.csv`. A release run (`--release`) compares its figures with that record,
so it runs at a commit that holds the record, never together with `--record`.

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
| signoff/ | sign-off configuration and locked limits; a pending list when something is open |
| tools/ | tool command lines, synthesis script, layout hooks and tool notes |
| doc/ | specification, interface, design review and integration notes |
| handoff/ | the block's abstract and timing views, written by `make handoff` and copied by `make handoff-commit` |
| runs/ | runs table, run records and the recorded sign-off figures (signoff.csv) |
