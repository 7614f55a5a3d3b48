Hold repair at its causes
=========================

Back-end run 12 signed off with 14,241 hold cells among 80,063 logic cells. They came
from one blanket margin: hold was repaired to 15 ps after the tree, 30 ps on global
routes and 40 ps at the input ports, against the specification's hold uncertainty of
8 ps. Runs 13 to 17 found where the cells go, cut the margins to what the layout needs,
and repair the rest on the extracted layout.

Census
------

``scripts/hold_census.tcl`` classes every hold cell of a final database by the endpoint
that it feeds and the source behind it, and reads the hold slack of those endpoints at
FF in each mode on that database and on earlier ones. A cell that feeds logic rather
than a register takes the endpoints of the shortest paths through it. The tables below
are written by ``scripts/hold_census_table.py`` from its output. "Before" is the
database after the tree and before any repair (placement parasitics); "final" is the
extracted final database. Slacks are the worst over the three modes, in ps.

=====================  ======  ===============  ===============  ===============  ===============
Class                  Run 12  Before, worst    Before, median   Final, median    Run 17
=====================  ======  ===============  ===============  ===============  ===============
scan, one leaf         4,236   +9.2             +25.8            +39.4            0
scan, one tree         5,434   -19.3            +22.6            +37.7            996
functional             2,518   -102.6           -5.3             +58.2            2,256
input ports            1,162   -92.1            +17.0            +54.5            357
SRAM inputs            420     -27.5            +21.7            +41.0            502
several classes        458     -88.8            +22.5            +39.9            10
scan lockup latches    13      +6.9             +16.1            +50.7            9
total                  14,241                                                     4,130
=====================  ======  ===============  ===============  ===============  ===============

Scan is a flop's QN into the next flop's SI; "one leaf" when both hang on one leaf
buffer of the tree. No chain hop crosses trees except through a lockup latch.

Two thirds of run 12's cells sat on scan hops, and 9,311 of those 9,670 cells served
endpoints with more than 10 ps of hold before any repair. The hops are short wires
between neighbouring flops, and their median slack was already 23 to 26 ps. They got
cells only because of the 30 ps margin on global routes, and they ended at a median of
38 to 39 ps.

From global routes to the extracted layout, the endpoints of run 12 moved by these
amounts (ps). The margin was sized for the worst of them, though most classes did not
move at all:

=====================  =====  ==============  =====
Class                  Mean   5th percentile  Worst
=====================  =====  ==============  =====
scan, one leaf         +0.1   -0.9            -2.7
scan, one tree         0.0    -2.6            -11.7
functional             +4.4   -2.2            -25.3
input ports            -0.9   -6.2            -17.7
SRAM inputs            -4.3   -15.0           -26.8
=====================  =====  ==============  =====

Sign-off's hold slack at FF read 2 to 4 ps below the flow's extracted figure on the SRAM
data and address inputs of run 12.

Fix
---

The margins now cover the common case, and the few endpoints that lose more are
repaired where their wires are known:

- After the tree, hold is repaired only where it is missed (margin 0), because the
  placement's wire estimate is replaced by global routes before the margin applies.
- On global routes, 10 ps, and 15 ps at the input ports against sign-off's reference
  register.
- The eco stage extracts the routed layout, repairs hold to 8 ps and the input ports to
  8 ps, places only the new cells with every other cell locked, and routes again only
  the nets that they split. On run 17 this added 497 cells and rerouted 981 nets; the
  router ended with no violation.
- Decaps are rvt only. The filler placement matches each gap's threshold implant, so
  gaps beside lvt and slvt cells now get plain fillers instead of lvt and slvt decaps.

Run 17 also carries two RTL changes made after the freeze (shared-edge rule and camera
re-enable, design review C1 and C3), and the core_clk readers of the axi phase read a
copy of the divider clocked at a leaf. Without that copy, about 170 register enables
read the divider, which is clocked at the root, and run 16 needed 2,042 hold cells after
the tree against 1,280 on run 13.

What was tried and taken out
----------------------------

The largest class left is functional paths that only shift times: 1,636 of run 17's
2,256 functional cells serve data inputs that are short in shift alone. In shift every
tree starts at scan_clk, and at FF the receive, time base and axi trees are clocked 80 to
135 ps before the core_clk tree, so each path from them into a core_clk register misses
hold there. The scan flop's D pin keeps an unconditional hold check in the kit's
Liberty, so the check stays active with scan_en at 1.

Run 15 put a buffer chain on the scan_clk input of the receive, time base and axi test
muxes (12, 11 and 8 cells), which brought their mean arrival to the core_clk tree's. The
cells between trees went, but the chains start on those trees, and their first flops then
missed hold from ``scan_in`` by up to 21 ps at FF and 56 ps at SS. The scan inputs'
functional-mode budget (40% of the period) leaves no setup for hold cells there, and the
eco repair took the func_a setup slack of those ports from +22.7 to +4.8 ps. The total
was 4,436 hold cells against 4,479 on run 13, so the chain was taken out.

The remaining way to cut this class is a shift-mode exception on the scan flops' D
inputs, with the scan flop's function as its proof. It is not taken, because it would
add an exception to every scan flop.

Results
-------

========================================  ===============  ===============  ===============
Figure                                    Run 12           Run 13           Run 17
========================================  ===============  ===============  ===============
Hold cells                                14,241           4,479            4,130
Logic cells (taps left out)               80,063           70,201           69,977
Leakage, TT (mW)                          1.314            1.313            1.316
Total power, TT, workload_a (mW)          46.65            46.63            46.42
Worst hold, func_a and func_b, FF (ps)    +4.5             +10.8            +10.7
Worst hold, shift, FF (ps)                +1.3             +5.3             +10.7
Setup WNS, func_a, SS (ps)                +31.3            +25.0            +24.3
Root phase at SS (ps)                     473.19           473.19           473.29
========================================  ===============  ===============  ===============

Run 18, which builds the clock tree from slvt buffers (*Clock insertion with the
extracted wires*), has 3,176 hold cells among 69,001 logic cells by the same census.

Power, hold and setup are sign-off's: the whole ``make signoff`` for runs 12 and 17, and
``signoff run ... --only timing,power`` for run 13. The root phase is the project's
phase check (``make final-checks``). Run 13 has the RTL of the freeze; run 17 has the RTL
of commit 3ea26b4.

Total power fell by 0.5%, mostly in the clock tree (5.75 to 5.46 mW), and leakage stayed
at 1.31 mW. At TT the hold cells leak little, and on ``workload_a`` most of them sat on
scan hops, which toggle only with the flop before them; the macros (29.0 mW) and the
registers make up most of the rest. The shift power that the scan hops' cells cost is not
measured by sign-off, which takes its activity from the functional workload. The eco
stage's master sizes for the root phase were kept: the phase check passes with them at
every corner on run 17 (473.29 ps at SS, 473.23 at TT, 473.19 at FF).
