Phase at the root test mux
==========================

The own phase check (``scripts/root_phase_check.tcl``) reads the rising and
falling arrivals at ``u_clock_reset.u_core_mux.u_ao/Y`` and gives each phase as
half the period plus or minus their difference. On the first routed layout the
shortest pll_a phase was 458.25 ps at SS, 466.05 at TT and 468.41 at FF,
against 473 ps.

At SS the falling edge arrived 7.9 ps (early) to 13.9 ps (late) after the
rising one. The port's driving cell and the tree's root buffer gave +1.5 to
+1.8 ps, the ICGx2 +1.0 to +1.2, the OR2x2 +4.5 to +4.9, and the AO22x2 root
mux +0.6 early and +6.3 late. The AO22's B1 to Y arcs depend on the state of
its other inputs, and the timer takes the default arc, the slowest of them, for
late arrivals (fall 42.5 ps against rise 36.5 ps).

The OR became a NOR3x1 (its third input, test_mode, holds it low in test mode)
and the root mux a NOR2x1 whose other input is scan_clk inverted and gated by
test_mode. The two inverting stages subtract their rise and fall differences,
and NOR arcs have no state dependence. Sizes were chosen in the timer on the
unchanged layout from 36 combinations; ICGx2, NOR3x1 and NOR2x1 came out best.

Measured on the placed design with its clock tree (placement-estimated wires,
the clock-tree stage's DEF), shortest phase in ps:

=========  =========  ================  ===================
Clock      Corner     AO22 and OR2      NOR3x1 and NOR2x1
=========  =========  ================  ===================
pll_a      SS         459.57            471.32
pll_a      TT         466.56            472.28
pll_a      FF         468.46            472.88
pll_b      SS         658.97            671.50
pll_b      TT         666.19            672.43
pll_b      FF         668.06            673.14
=========  =========  ================  ===================

The miss narrowed from 13.4 to 1.7 ps at SS but remains. Early and late
arrivals still differ by about 3 ps at SS, because the timer takes each input
pin's low capacitance for early arrivals and its high capacitance for late
ones, and in inverting stages that moves rise and fall by different amounts.
A root buffer with a narrower capacitance range, or sizing again on the routed
layout, are the next steps; neither was tried. The testbench passes with the
change; the switching simulation, the equivalence proof and the routed layout
were not run on it here.
