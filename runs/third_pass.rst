Third back-end pass
===================

Back-end run 9 left two sign-off misses (a hold miss at ``isp_tready`` in shift and
slew misses on the scan enable's tree) and the phase at the root test mux 1.7 ps
short. Runs 10 to 12 took these on. All ran ``make final THREADS=8``. Run 10 is the
layout of commit f18e6a8, run 11 that of commit 20f7f48 (the last RTL change), and
run 12 that of commit 38c2e77, which added the ECO stage.

Scan enable and test mode trees
-------------------------------

On run 9 sign-off read 0.378 ns at 11 scan enable pins (at most 0.32). The pin
``g_cam[0].u_lane.u_line_bank.queue_word[25]/SE`` hung on an INVx1 driving
24 fF. The layout tool's timer gives a net held by case analysis no transition
(it read 24.9 ps there, the default), while sign-off's propagates the slew from
the port's driving cell, so no repair ever saw the tree. With the case analysis
lifted the flow read the same tree at up to 0.69 ns on the ``test_mode`` muxes
of the asynchronous-reset flops.

The trees of ``scan_en`` and ``test_mode`` are now built at the clock-tree stage
and repaired on global routes with the case analysis lifted, then the modes are
read again. Their cells stay fixed during timing repair, which had sized them
down before. The final stage reports their limits the same way
(``final.constant_trees.limits.rpt``, empty on runs 10 and 11).

Hold at the shift input ports
-----------------------------

On run 9 the flow, given sign-off's own parasitics, read the ``isp_tready`` path
in shift at +35.4 ps at FF, against sign-off's -15.2 ps. Clock and data arrivals
agreed within 1 ps. The difference was the port budget's reference register:
sign-off takes the register nearest the mean arrival at each corner alone
(``u_axi_regs.trim[40]``, 194 ps at FF), while the flow takes one register for
both corners (``isp_tdata[14]``, 244 ps at FF). In shift, scan_clk reaches the
core_clk tree about 90 ps after the axi, rx and ts trees, so the mean falls
between two groups and the pick can land on either side of it.

The route stage now holds each mode's input endpoints to 40 ps against the
latest register at or before the fast corner's mean. On run 11 this moved the
shift budget by 70.7 ps (the flow's reference ``rd_data[37]`` against
``u_axi_regs.kp[0]``); in the functional modes the two picks agree within
0.1 ps.

===================  ==============  ==============
Sign-off at FF       Run 9           Run 10
===================  ==============  ==============
hold, shift          -15.2 ps        +15.9 ps
hold, func_a         met             +15.9 ps
slew misses          11              0
===================  ==============  ==============

Phase at the root test mux
--------------------------

A search in the timer on the clock-tree database of commit c228dd8 (109
combinations of masters, pin orders and root buffers, then 48 chosen from an
additive model, each at SS, TT and FF) found the cause of the 2.6 ps spread
between early and late arrivals at SS. The timer keeps one slew per pin and edge
at the NOR3's output, the worst over every input arc, so the arc from
``test_mode`` on pin C (about 25 ps of input slew) set the slew that ``u_ao``
saw on the pll_a edge (25.3 ps against 15.2). That alone gave about 2 ps of the
spread. With ``test_mode`` on pin A the spread fell to 0.14 ps. The buffer that
the tree builder puts on each pll pin was the largest single term (+2.6 ps at
SS as BUFx24 LVT), so it became a BUFx16f SLVT, and the switch gates became
ICGx2 SLVT to centre the three corners.

==========  ================  =============  ==============
pll_a       Clock-tree stage  Clock-tree     Routed, run 11
            before            stage after
==========  ================  =============  ==============
SS          471.32 ps         473.24 ps      472.27 ps
TT          472.52 ps         473.16 ps      473.13 ps
FF          472.88 ps         473.32 ps      473.38 ps
==========  ================  =============  ==============

The routed wires moved the SS distortion by about 1 ps, so run 11 still missed
at SS. A second search on run 11's extracted wires tried all 243 flavour
combinations of the pll_a root buffer, the switch gate, the NOR3, ``u_ao`` and
the core tree's root buffer. Every flavour swap moved SS the same way as TT, by
1.4 to 3 times as much, so none reached 473 ps at all three corners (best
472.93 ps, at TT). A size change did: the pll_a switch gate as ICGx1 LVT (one
site narrower, so it stays legal where it stands) with ``u_ao`` as NOR2x1 SLVT.
The new ECO stage makes both swaps on the routed database and routes the gate's
four nets again (run 12, 0 router violations, 5 s).

==========  ==============  ==============
pll_a       Run 11          Run 12 (ECO)
==========  ==============  ==============
SS          472.27 ps       473.19 ps
TT          473.13 ps       473.35 ps
FF          473.38 ps       473.41 ps
==========  ==============  ==============

The margin is 0.19 ps at SS. A later change to the switch's wires can move it
by that much, so the phase check runs on every final layout.

Runs
----

=====  ==========  ===========  =============  ===========  =======  ========
Run    Setup SS    Hold FF      Root phase SS  Slew misses  Router   Cells
=====  ==========  ===========  =============  ===========  =======  ========
9      +17.8 ps    -15.2 ps     not run        11           0        89,930
10     +22.0 ps    +15.9 ps     not run        0            0        89,340
11     +31.3 ps    +1.3 ps      472.27 ps      0            0        88,606
12     +31.3 ps    +1.3 ps      473.19 ps      0            0        88,606
=====  ==========  ===========  =============  ===========  =======  ========

Setup and hold are sign-off's for runs 10 to 12 (``--only timing`` for runs 10 and
11, the whole run for run 12) and the flow's extracted setup for run 9. Cells are counted after the repair on global
routes, taps included and fill and decaps left out (80,063 logic cells on run 11
without the 8,543 taps).

Whole sign-off
--------------

``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8 --record"`` rebuilt run 12 and ran the
whole sign-off on it in 68 minutes with 8 cores; gatesim, 96 runs of the testbench
on the two netlists, ended 57 minutes in. Its summary lines:

::

    PASS  electrical   19 of 19 items passed, 327 s
    PASS  slack        66 of 66 items passed, 329 s
    PASS  lvs          7 of 7 items passed, 293 s
    PASS  ir           2 of 2 items passed, 1750 s
    PASS  gatesim      24 of 24 items passed, 3408 s
    PASS  drc          3 of 3 items passed, 3457 s
            note: the deck ran on 148 of the die's 736 windows; --seed draws others
            note: 48733 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4103 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=46.652 period_ns=0.947 setup_slack_ns=0.031296 hold_slack_ns=0.001311 ...
    SIGNOFF PASS capture_aligner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst items: setup +31.3 ps in func_a at SS (an ingress FIFO read to its output
register), hold +1.3 ps in shift at FF (``scan_in[2]`` to a scan input), +4.5 ps
in func_a at FF (a line bank's write data into its SRAM), IR drop 2.26% on VDD and
2.42% on VSS at 46.65 mW (TT, ``workload_a``). The rtl check proved 12,687 of
13,606 register next states and rests the other 919 on 64 random runs of 20,000
cycles with no difference.

In the same target the own checks of the final layout passed (13 runs), and so did
the simulations on the RTL and the final netlist. The spoiled case of the cell mix
check did not run: its script could not follow the chain through the hold cells
that the final layout has on the scan path, and stopped with a Tcl error, which the
case's verdict counted as a miss. The script now passes hold cells, and
``make final-check-cases`` then failed all three spoiled designs as it must.

A second ``make signoff THREADS=8 SIGNOFF_FLAGS="-j 8"`` on the code of commit
614acdf found every stage up to date and passed in every part in about 70 minutes:

::

    SIGNOFF PASS capture_aligner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS all 13 runs
    the check failed the spoiled design, as it must          (three times)
    7 runs, 140 switches: shortest high phase 473.5 ps, shortest low phase 473.5 ps, longest switch 13.186 ns (9.79 pll_b cycles)
    5 runs, 100 switches: shortest high phase 473.5 ps, shortest low phase 473.5 ps, longest switch 13.186 ns (9.79 pll_b cycles)
    scan_shift: pass
    reset_x_rtl: pass
    reset_x_netlist: pass

Its record check compared the figures with ``runs/signoff.csv`` and passed.
