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

The picture is the final layout of release 1.1: back-end run 19 with the functional ECO
of the store bank rule (`make eco-picture`, which renders `build/eco/final.def` with
`flow/picture.tcl`; signal routing on M3 and above, no rails). The eight line banks stand
in the northeast as four back-to-back pairs, the store banks against the array's west side,
the camera lanes in the west region, and the bank interfaces at the channel bottoms along
the south band. The placed design is in [doc/images/layout_placed.png](doc/images/layout_placed.png).

The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the design review table is
[doc/design_review.rst](doc/design_review.rst), and chip integration is covered by
[doc/integration.rst](doc/integration.rst), with the pin tables in [doc/pins](doc/pins)
and the hand-off views in [handoff/](handoff/). Run records are in [runs/](runs/).

## Targets and results

Release 1.1 is the design that ships. Its figures come from the ECO layout, run 19's final
database through the ECO of the store bank rule. A clean checkout of commit 87c368a built it
with `make signoff` (release 1.0's back end to GDS, the ECO, the ECO's hand-off views, the
whole sign-off with `signoff/capture_aligner_eco.toml` and `--record`, the own checks with
their spoiled cases and the simulations on the ECO layout and the patched RTL), and a clean
checkout of commit 877506b, which adds the record and the ECO's views, built it again and
passed the same `make signoff` with the release bars (`--release`). The records are
[runs/store_bank_eco.rst](runs/store_bank_eco.rst), [runs/release_1_1.rst](runs/release_1_1.rst)
and the runs table. Figures that rest on the SRAMs' typical-only view are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Egress row of 5,120 beats | at most 5,499 cycles | 5,120 cycles in mode A and mode B | testbench `workload_a`, `workload_b` under sign-off |
| TREADY low to last beat | at most 8 beats | 6 | testbench `backpressure` |
| Setup, every mode and corner | met | +81.3 ps worst (func_a, SS, `scan_in[8]` to a trigger register's scan input, as on release 1.0; the new bank select's path has more) | sign-off slack, ECO layout |
| Hold, every mode and corner | met | +11.9 ps worst (func_a and func_b, FF, a scan hop into a line bank register) | sign-off slack, ECO layout |
| Slew and capacitance | Liberty's limits | met, the scan enable's tree included | sign-off electrical, ECO layout |
| core_clk insertion from pll_a | at most 350 ps | 344.3 ps at SS, 262.5 at TT, 218.8 at FF | `make eco-checks`, ECO layout |
| axi_clk insertion | at most 420 ps | 363.0 ps at SS | same |
| Clock skew per domain | at most 80 ps | core_clk 39.1 ps, axi_clk 11.5 ps at SS | same |
| core_clk phase at the root test mux | at least 473 ps | 473.29 ps from pll_a at SS, 473.13 at TT, 473.15 at FF; 473.5 ps in the switching simulation | `make eco-checks`; switching simulation on the patched RTL and the ECO netlist |
| Clock switch completion | within 16 pll_b cycles | 9.79 cycles (140 switches on the RTL, 100 on the ECO netlist) | switching simulation |
| Outline (goal) | die at most 70,000 um2 | 311.7 x 223.8 um, 69,765 um2 | sign-off goals |
| Outline and utilization | about 1.4:1, 54% at start | core 307.4 x 219.5 um (1.40:1), 54% at the floorplan, 56.9% final | `make eco-checks` |
| Placed cells | set by the FIFO depth, 8 to 32 (specification: 65,165 placed, 69,069 at the end of run 19) | 65,165 placed at depth 8; 69,069 logic cells at the end of run 19, 69,015 after the ECO | run 19; `make eco-checks` |
| SLVT share | at most 25% | 2.2% of 69,015 logic cells | same |
| Scan chains | 16, within 5% | 16 chains of 843 to 849 flops (0.4%), each ending on a core_clk flop | same; scan shift simulation |
| Signal routing | M1 to M7 | M2 to M7, 0 router violations | ECO stage |
| Power | with the workload's activity | 46.46 mW (`workload_a`, func_a, TT), against 46.49 mW on release 1.0 | sign-off power, ECO layout |
| Static IR drop | at most 3% per rail | 2.56% (VDD) and 2.67% (VSS) | sign-off ir, ECO layout |
| DRC and LVS | no error beyond a stock block's | DRC passes (258 rules on 148 of the die's 736 windows; 50,512 markers in 16 rules that stock blocks break too are not judged); LVS passes (0 shorts, 0 of 69,831 nets open) | sign-off drc and lvs, ECO layout |
| Line and branch coverage | at least 90% | 99.10% and 97.94% of the patched RTL | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30 (1 proved equivalent), 19 of 20 (3 equivalent, 1 set aside) | sign-off mutants |
| ECO: cells added, removed, moved; nets routed again (goals) | at most 40, 80, 0 and 300 | 13, 67, 0 and 240; ports, pins, pin order, outline, placement and clock tree unchanged but for the 67 listed removals | sign-off frozen and goals |

Cells at each stage of run 19 and of the ECO, taps, decaps and fillers left out:

| Stage | Cells |
|---|---|
| Synthesized | 60,586 (13,596 registers) |
| Placed, scan stitched | 65,165 |
| Clock tree built | 66,152 |
| After the tree's repair | 66,709 |
| After the repair on global routes | 68,514 |
| Final, after the eco stage (release 1.0) | 69,069 (3,250 of them hold cells) |
| After the ECO of release 1.1 | 69,015 (13 added, 67 removed) |

## Status

The block is signed off in modes func_a, func_b and shift on one layout. Release 1.1,
commit 877506b, is the design that ships: release 1.0's layout with a functional ECO that
fixes the store bank after an embedded line cut short. The sign-off command gave SIGNOFF
PASS on the ECO layout with `signoff/capture_aligner_eco.toml` and the release bars
(31 checks passed, the frozen table, the ECO's goals, the rebuilt views and the record's 16 figures among them). The recording run
before it passed every check but `rebuilt`, since `handoff/` still held release 1.0's views,
which differ in a few port arcs; the ECO's views were then committed. Every own check,
spoiled case and simulation of `make signoff` passed on the ECO layout and the patched RTL.
Release 1.0, commit ed9327c, keeps its own configuration, `signoff/capture_aligner.toml`
(`make signoff-1.0`), and its views in `handoff/release_1_0/`. `signoff/pending` is gone,
since nothing is open. [runs/signoff.csv](runs/signoff.csv) holds the recorded figures of
both.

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

## Release 1.1

Release 1.1 is commit 877506b: release 1.0's RTL, model, testbench, constraints and back-end
scripts, unchanged and under the lock, with the store bank patch and the ECO on top.

**The change.** In release 1.0 each parser kept a frame parity that chose its camera's
store bank. An embedded line cut short by an rx reset or a disable kept its words in its
bank and left `STORE_STATUS` alone, so the next frame wrote the bank that software was
told to read. Now a camera's line is written to the bank that `STORE_STATUS` bit c does
not name, and bit c moves to it when word 31 is written. After any line, complete or cut
short, the named bank holds the camera's last complete line, and software has until the
camera's next start of frame after `store_done` to read it (interface, Embedded store
window and Concurrent requests). A reviewer who had only the specification, the
interface and the change worked the cases through before the patch; its seven findings
and their fixes are section S of the design review.

**The patch and the ECO.** `eco/store_bank.patch` changes one line of the store's port and
removes the parity, the parser's bank output and the store's held bank. It also carries
the model and six cut lines in the `store_parity` run, which fail on release 1.0's RTL.
`make eco` applies it to a copy under `build/eco/src`, synthesizes that copy with release
1.0's script, and runs `eco/eco.tcl` on run 19's final database: the one changed cone (11
cells) goes in, 24 registers and 43 cells of their logic come out, the scan chains are
closed over the removed flops, and only the new cells and touched nets are repaired and
routed again. No cell of run 19 moved, and the ports, pins, outline and clock tree are run
19's but for the 24 removed clock sinks, as the sign-off's frozen check shows. See [runs/store_bank_eco.rst](runs/store_bank_eco.rst).

| Run | Commit | Result |
|---|---|---|
| `make signoff SIGNOFF_FLAGS="-j 8 --record"` | 87c368a, clean checkout | The back end, the ECO and its views rebuilt; sign-off 29 checks passed and `rebuilt` failed on release 1.0's committed views (a few port arcs 0.6 to 2.2 ps apart); record written; own checks, spoiled cases and simulations pass |
| `make signoff SIGNOFF_FLAGS="-j 8 --release"` | 877506b, clean checkout | SIGNOFF PASS, 31 checks, the rebuilt views and the record's 16 figures among them; own checks, spoiled cases and simulations pass |
| `make handoff` (release 1.0's views) | 877506b, same checkout | Views rebuilt from release 1.0's layout; the abstract and view checks pass, and each fails on its spoiled view. `signoff run signoff/capture_aligner.toml --only rebuilt,lock,design` then passes against `handoff/release_1_0/` |

Open items and weaknesses of release 1.1 (those of release 1.0 below stand, but for the
store bank):

- The ECO planner finds the changed cones by comparing values over random patterns,
  and takes a net of the layout as equal to a new one on the same test. A difference
  that no pattern shows would be missed there; the sign-off's equivalence of the ECO
  netlist with the resynthesized one (13,584 registers' next states, every output and
  macro input) is the proof, and it passed.
- The model fills a short embedded line's missing words with zero at once, where the
  RTL takes up to 32 core_clk cycles. An rx reset or a disable inside that window cuts
  the line in the RTL while the model counts it complete; no run reaches that case.
- The ECO layout's forwarded clocks (`make forwarded-clocks` on `build/eco/final.def`)
  read the same as run 19's to 0.1 ps, and its pin check passes, so the integration
  notes' tables stand; the pin tables themselves were not written again.
- Mutant 113 of the draw still survives, for the reason given under release 1.0.

## Release 1.0

Release 1.0 is commit ed9327c: the RTL, constraints and flow of commit f52ad1a, its
recorded sign-off figures and the documents. Its hand-off views, those of run 19, are now
in [handoff/release_1_0/](handoff/release_1_0/), and `make handoff` rebuilds them with the
GDS, netlists, SPEF, SDC, database and switching report (see the integration notes). The
runs behind it:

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
- The layout has about 69,000 logic cells, where the first plan had 50,000. The
  specification now plans the measured size, with its reasons (Budgets).
- Mutants that survive sign-off's draw: the AXI read register loaded in idle cycles
  (looks equivalent at the ports; its proof in `make mutant-proofs` gave no answer within
  its budget), and the servo's schedule offset loaded while no setting is valid. The
  second only delays each offset write by one ts_clk cycle, which shows only for a
  timestamp that reaches the servo in that cycle. The interface leaves the order free
  there (table of concurrent requests), so no test within the specification tells it
  apart, and it stays a survivor.
- In release 1.0 an embedded line cut short by an rx reset or a disable kept its words in
  its bank without moving `STORE_STATUS`, so the next frame overwrote the bank that
  software is told to read. Release 1.1 fixes this.
- The south band east of the bank array is nearly empty after placement, where the
  plan put the row merger; the merger sits at the bank channel bottoms instead.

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
  on release 1.0's RTL and testbench
- the same checks with `signoff/capture_aligner_eco.toml` on the patched copy of the
  RTL, model and testbench that `make eco-source` writes (`make eco-function`)
- synthesis, floorplan and placement with the checks that stop the flow on a
  constraint that matches nothing, an unconstrained endpoint, an illegal macro or
  an unconnected supply (`make flow-cases` shows each one stopping it)
- the slow-corner timing of each mode, the floorplan and scan check and its spoiled
  case
- the equivalence of the placed netlist with the RTL, in two chained proofs
- `signoff run ... --early` on the placed DEF

The ECO itself, its layout checks and its simulations run only in `make signoff`,
because they need release 1.0's routed database, which CI does not build. On a fresh
clone of commit 569d701, alone on the machine, `.ci/run` took 21 min 57 s. The two
mutant runs side by side set that time (1,314 s for release 1.0's configuration, 1,169 s
for the ECO's); the flow steps end well before them.

`make signoff` (outside CI, about two hours on 8 threads) signs off release 1.1. It runs
release 1.0's back end to GDS (synthesis, floorplan, placement, clock tree, route, the
eco stage and the final database), the ECO on it (`make eco`), the ECO's hand-off views,
the whole sign-off with `signoff/capture_aligner_eco.toml`, the project's own checks of
the ECO layout and of its views with their spoiled cases (`make eco-checks`), and the
shared-edge, switching, scan shift and four-state simulations on the patched RTL and the
ECO netlist (`make eco-sims`). `make signoff SIGNOFF_FLAGS="-j 8 --record"` also renews
`runs/signoff.csv`. A release run (`--release`) compares its figures with that record,
so it runs at a commit that holds the record, never together with `--record`.
`make signoff-1.0` does the same for release 1.0's layout with
`signoff/capture_aligner.toml`.

`make eco-handoff` writes the views of release 1.1 for chip integration from the ECO
layout to `build/eco/handoff/` and checks the abstract and the timing views against the
layout, and `make eco-handoff-commit` copies the abstract and the timing views to
`handoff/`. `make handoff` does the same for release 1.0's layout in
`build/flow/handoff/`. The views are listed in the hand-off section of the integration
notes.

## Tools

The machine's `signoff` command is the project's sign-off and is required. It is
configured in `signoff/capture_aligner_eco.toml` for release 1.1 and in
`signoff/capture_aligner.toml` for release 1.0. Both include the specification's
locked limits in `signoff/capture_aligner.limits.toml` and the modes, macros, ports and
crossings in `signoff/capture_aligner.common.toml`. The synthesis, layout,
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
| eco/ | release 1.1: the store bank patch, the ECO stage and its planner, its make targets and settings |
| scripts/ | the project's own checks of the layout |
| signoff/ | sign-off configuration and locked limits; a pending list when something is open |
| tools/ | tool command lines, synthesis script, layout hooks and tool notes |
| doc/ | specification, interface, design review and integration notes |
| handoff/ | the block's abstract and timing views of release 1.1, written by `make eco-handoff` and copied by `make eco-handoff-commit` |
| runs/ | runs table, run records and the recorded sign-off figures (signoff.csv) |
