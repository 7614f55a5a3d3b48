Clock insertion with the extracted wires
========================================

The own clock tree, root phase and cell mix checks time the final layout in
OpenROAD (``scripts/layout_timing.tcl``). They extracted the routed wires, but the
extraction only fills the database, and OpenROAD's timer takes parasitics from a
SPEF. Every final layout up to run 17 was therefore checked without wire
parasitics, and the script reported "parasitics extracted from the routed wires"
all the same. The measurement of the forwarded clocks for the integration notes,
with a SPEF written and read back, found it: the registers of run 17 gave the same
arrivals with and without the extraction.

The script now writes the extraction as a SPEF beside the check's log and reads it
back. On run 17 the figures then moved as follows (func_a, pll_a, ps):

=====================================  =================  ==================
Figure                                 Without the wires  With the wires
=====================================  =================  ==================
core_clk insertion at SS, latest sink  292.5              411.7 (a line bank)
core_clk insertion at SS, earliest     241.9              367.6
axi_clk insertion at SS, latest        320.0              405.7
core_clk skew at SS                    50.6               44.1
Root phase at SS                       473.29             473.10
=====================================  =================  ==================

core_clk missed the specification's 350 ps at SS by 62 ps. The latest register's
clock path (run 17, SS) passes 93 ps in the pll pin buffer, the switch gate, the
NOR3 and the root NOR2, and 322 ps in seven levels of lvt tree buffers, each stage
35 to 58 ps with its wire. Sign-off's own timing agreed, with a core_clk register
clocked 430 ps after the pin at the late corner of SS.

Fix
---

The tree is built from slvt buffers, and the bank clock gates are slvt. Swapping
the masters of run 17's tree in place first gave 324.8 to 360.9 ps with the same
wires, so the tree was built again with slvt cells (run 18), where the tree builder
balances with their delays. The flow's setup slack at SS rose from +24.5 to +92.5 ps,
and slvt cells are 2.2% of the logic cells.

=====================================  ===============  ===============
Figure (with the wires)                Run 17           Run 18
=====================================  ===============  ===============
core_clk insertion at SS               367.6 to 411.7   281.8 to 321.0
core_clk insertion at TT               not measured     215.1 to 250.5
core_clk insertion at FF               not measured     179.0 to 212.9
axi_clk insertion at SS                390.0 to 405.7   340.6 to 352.1
core_clk skew at SS                    44.1             39.1
Root phase at SS, TT, FF               473.10, -, -     473.12, 473.06, 472.96
=====================================  ===============  ===============

Root phase
----------

The phase at the root test mux is taken from both the early and the late arrivals,
and the late falling edge at FF arrives 0.54 ps after the rising one, which leaves a
low phase of 472.96 ps against 473. At SS and TT the early arrivals bind instead,
with the falling edge up to 0.44 ps before the rising one, so any change that moves
FF's late difference down by 0.04 ps must leave TT's early one within 0.06 ps of its
limit. The tree's core root buffer was put back to lvt in the eco stage, which moved
FF by 0.01 ps.

A search in the timer on run 18's extracted layout then tried every combination of
masters that fit the sites of the five cells on the pll_a path (the pll pin buffer,
the switch gate, the NOR3, the root NOR2 and the tree's root buffer): 162 with the
first four of them in three flavours and two sizes, and 271 of a planned 504 more
with the pin and root buffer sizes, where the search was stopped for time. The best
combination reached 472.98 ps at FF. The root phase stays
listed in ``signoff/pending`` with its figure. Cells of another width at the switch,
which need the eco stage to place and route them again, were not tried.

Runs
----

Run 17's figures without the wires come from ``make final-checks`` before the fix,
and its figures with the wires from the fixed script on the same DEF. Run 18 is the
flow of commit 68147dc; its whole sign-off is recorded in the runs table.
