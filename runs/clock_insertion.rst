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
with the pin and root buffer sizes. The best combination reached 472.98 ps at FF.

Cause and fix (run 19)
----------------------

The phase fails on the spread between the early and the late arrivals, not on their
centre. On run 18 at FF the falling edge reached the root 0.16 ps before the rising
one in the early arrivals and 0.54 ps after it in the late ones. Of that 0.70 ps,
0.52 ps came from the root NOR2 and 0.22 ps from the switch gate. The timer takes the
early arrivals with the smallest pin capacitance of each Liberty range and the late
ones with the largest, about 20% apart, so the NOR2x1 that drove the BUFx24 root
buffer saw 2.78 fF early and 3.48 fF late, and its fall was slower than its rise by
1.16 ps early and 1.55 ps late. A smaller load on the root NOR2 shrinks that spread,
so the search was widened to masters of other widths, which the eco stage now places
and routes again (``flow/eco.tcl``, swaps ahead of the hold repair). Each step of the
search ran at SS, TT and FF on run 18's extracted wires, with
``scripts/root_phase_search.tcl`` (one line of masters in, the early and late fall
less rise at the root out).

=========================================================  ============  =====================
Search step                                                Combinations  Best worst-case phase
=========================================================  ============  =====================
Gate, NOR3 and NOR2 (three sizes, three flavours each)     1,296         472.96 ps (run 18's)
Root buffer from BUFx4f to BUFx24 against the NOR2         288           472.99 ps
Gate, NOR3, NOR2 and eight root buffers                    2,592         473.09 ps (BUFx4f)
Pin buffer and root buffer for the 20 best of the above    2,400         473.14 ps
=========================================================  ============  =====================

The BUFx4f root buffer was not taken, because it drives a 120 um wire to the tree's
next level and put 72 ps of slew and 22 ps more insertion on it at SS. Run 19 takes
a BUFx10 root buffer and keeps the pin buffer's footprint, so that the pll_a net and
its buffer's output keep their wires:

==============================  ===============  ===============
Cell                            Run 18           Run 19
==============================  ===============  ===============
pll_a pin buffer                BUFx16f, slvt    BUFx16f, lvt
Switch gate                     ICGx1, lvt       ICGx1, lvt
NOR3                            NOR3x1, lvt      NOR3x1, rvt
Root NOR2                       NOR2x1, slvt     NOR2xp67, lvt
Tree root buffer                BUFx24, lvt      BUFx10, rvt
==============================  ===============  ===============

=====================================  ==================  ==================
Figure (with the wires)                Run 18              Run 19
=====================================  ==================  ==================
Root phase at SS                       473.12 ps           473.29 ps
Root phase at TT                       473.06 ps           473.13 ps
Root phase at FF                       472.96 ps           473.15 ps
Fall less rise at FF, early and late   -0.16 / +0.54 ps    -0.17 / +0.34 ps
core_clk insertion at SS               281.8 to 321.0 ps   305.1 to 344.3 ps
core_clk insertion at FF               179.0 to 212.9 ps   184.8 to 218.8 ps
axi_clk insertion at SS                340.6 to 352.1 ps   351.4 to 363.0 ps
core_clk skew at SS                    39.1 ps             39.1 ps
Hold cells added by the eco stage      487                 554
=====================================  ==================  ==================

The timer's figures for the chosen masters, 473.28, 473.14 and 473.15 ps, came within
0.01 ps of run 19's after the eco stage had placed and routed the changed cells. The
phase now has 0.13 ps to spare at TT. The price is core_clk insertion: the weaker root
mux and root buffer add 23 ps at SS, which leaves 5.7 ps under the specification's
350 ps.

Runs
----

Run 17's figures without the wires come from ``make final-checks`` before the fix,
and its figures with the wires from the fixed script on the same DEF. Run 18 is the
flow of commit 68147dc; its whole sign-off is recorded in the runs table. Run 19 is
run 18's routed database through the eco stage of commit fab478a, measured by ``make
final-checks``.
