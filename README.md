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

![Placed layout](doc/images/layout_placed.png)

The picture is the placed design of commit d118f10 (`make doc-picture`, which renders
`build/flow/place/placed.def` with `flow/picture.tcl`). The eight line banks stand in
the northeast as four back-to-back pairs, the store banks against the array's west
side, the camera lanes in the west region, and the bank interfaces at the channel
bottoms along the south band.

The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the design review table is
[doc/design_review.rst](doc/design_review.rst), and chip integration is covered by
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Targets and results

Figures name the run that made them. "Placed" figures are slow-corner timing after
detailed placement with ideal clocks, 5% OCV and the SDC's uncertainty
(`make timing`). Figures that rest on the SRAMs' typical-only view are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Egress row of 5,120 beats | at most 5,499 cycles | 5,120 cycles in mode A and mode B | testbench `workload_a`, `workload_b` under sign-off, commit 953d3ff |
| TREADY low to last beat | at most 8 beats | 6 | testbench `backpressure`, commit 953d3ff |
| Placed cells | about 50,000 | 64,822 (FIFO depth 8) | `make place`, commit d118f10; [runs/fifo_depth.rst](runs/fifo_depth.rst) |
| Placed setup, func_a (trial goal) | WNS no worse than -47 ps | -1.9 ps (scan_out[9] port path); +19.4 ps on functional paths | `make timing`, commit d118f10 |
| Placed setup, func_b and shift | met | +226.1 ps and +668.5 ps | `make timing`, commit d118f10 |
| Routed setup, every mode and corner | met | met; worst +17.8 ps (func_a, SS, flow on extracted wires) | back-end run 9, [runs/second_pass.rst](runs/second_pass.rst) |
| Routed hold, every mode and corner | met | -15.2 ps at isp_tready (shift, FF); every hold item met on run 7 | sign-off slack on runs 9 and 7, [runs/second_pass.rst](runs/second_pass.rst) |
| core_clk insertion from pll_a | at most 350 ps | 287.3 ps at SS, 211.8 at TT, 168.6 at FF | `make final-checks` on back-end runs 7 and 9 |
| axi_clk insertion | at most 420 ps | 317.4 ps at SS | same |
| Clock skew per domain | at most 80 ps | core_clk 49.4 ps, axi_clk 17.8 ps at SS | same |
| core_clk phase at the root test mux | at least 473 ps | 471.3 ps from pll_a at SS with the NOR pair (458.25 before it); 473.5 ps in the zero-delay switching simulation | [runs/root_phase.rst](runs/root_phase.rst), clock-tree stage; switching simulation, commit 3b643eb |
| Clock switch completion | within 16 pll_b cycles | 9.8 cycles (140 switches on the RTL, 100 on the placed netlist) | switching simulation, commit 3b643eb |
| Outline and utilization | about 1.4:1, 54% at start | 307.4 x 219.5 um, 54% at the floorplan, 56.4% placed, 57.1% routed | `make check`; first full sign-off |
| SLVT share | at most 25% | 2.0% placed, 1.4% routed | synthesis; back-end run 9 |
| Scan chains | 16, within 5% | 16 chains of 848 and 849 cells (0.1%), each ending on a core_clk flop | `make check`; back-end run 9 |
| Signal routing | M1 to M7 | M2 to M7, 0 router violations | first full sign-off |
| Static IR drop | at most 3% per rail | 2.61% (VDD) and 2.67% (VSS) at 46.6 mW, with the locked macro power | sign-off ir on back-end run 7 (RTL before commit b461584) |
| Line and branch coverage | at least 90% | 98.95% and 97.75% | sign-off coverage, commit 953d3ff tree |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | sign-off mutants, commit 953d3ff tree |
| DRC and LVS | no error beyond a stock block's | LVS passes; 98 M4.S.2 markers on the first layout from SRAM pin shapes that the merge kept; not yet rerun on the changed merge | first full sign-off |

## Status

The block is not signed off. The trial netlist (specification, model, RTL,
testbench, constraints and the flow through placement) is complete, and CI holds it.
The first full pass to a routed database and GDS has been run once; its misses are
listed in `signoff/pending` and in the table above. RTL freeze has not been declared.

Open items, each with its figure; `signoff/pending` lists those of the sign-off and
the own checks:

- The phase left at the root test mux from pll_a: 471.3 ps at SS against 473 with
  the NOR pair of commit b461584, measured at the clock-tree stage (458.25 ps on the
  routed layouts before it). See [runs/root_phase.rst](runs/root_phase.rst).
- A hold miss of 15.2 ps at FF in shift at `isp_tready`, and 11 slew misses (0.378 ns
  against 0.32) on the scan enable's tree, on back-end run 9.
- DRC: the 98 markers of the first layout came from SRAM pin shapes that the GDS
  merge kept; the merge now leaves those cells empty, but no DRC run has ended on a
  changed GDS yet.
- The whole sign-off has not run on the current commit. The first one (run 5) and a
  second on run 7 ran on the RTL before the NOR pair, and the second had not ended
  at landing; power and IR passed there (2.67% worst rail drop).
- The planned double-width rule of the clock trunk is not in the layout: the router
  writes such wires at least width without the extra spacing on this kit.
- The placed layout has about 90,000 cells after the tree and hold repair (12,000
  hold buffers), against the plan's 50,000.
- Mutants that survive: a store-buffer end flag that needs a FIFO backlog during the
  embedded line, the store's write arbitration order, a test mux input that acts in
  test mode only, an unreset pointer synchronizer stage, a counter bit that needs
  16,384 errors, and control mutants in the store's round-robin pointer, the
  servo's idle test, the packer's clear and the AXI read handshake. No better test
  has been written for them yet.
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

- `signoff run signoff/capture_aligner.toml --only lock,design,bench,mutants`
- synthesis, floorplan and placement with the checks that stop the flow on a
  constraint that matches nothing, an unconstrained endpoint, an illegal macro or
  an unconnected supply (`make flow-cases` shows each one stopping it)
- the slow-corner timing of each mode, the floorplan and scan check and its spoiled
  case
- the equivalence of the placed netlist with the RTL, in two chained proofs
- `signoff run ... --early` on the placed DEF

`make signoff` (outside CI) runs the back end to GDS, the whole sign-off and the
project's own checks.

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
| flow/ | Tcl flow library, one script per stage, settings per stage |
| scripts/ | the project's own checks of the layout |
| signoff/ | sign-off configuration, locked limits and the pending list |
| tools/ | tool command lines, synthesis script and tool notes |
| doc/ | specification, interface, design review and integration notes |
| runs/ | runs table and run records |
