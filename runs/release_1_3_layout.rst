Layout of release 1.3
=====================

Release 1.3 is release 1.2's RTL, constraints, die, core and pins in a new base layout with
58 spare groups (*Capture aligner specification*, section Spare cells and metal-only
changes). Back-end runs 34 to 38 took it there. Each run is ``make final THREADS=8`` in the
working tree from the stage that changed. Insertion, phase, spread and chains are the project's
checks (``make final-checks``) on the final database with the wires extracted; setup and hold
are sign-off's (``signoff run ... --only slack,electrical``) unless the table says the flow's.
Hold cells are counted by name here (``hold*`` and ``port_hold*`` cells); the census of the
release layout is in the release record.

Runs
----

===  ================================================  ==========  ================  ===============  ===============  ==========================================
Run  Change                                            Hold cells  Setup func_a SS   Insertion SS     Phase SS         Result
===  ================================================  ==========  ================  ===============  ===============  ==========================================
33   release 1.2                                       5,024       +87.8 ps          339.8 ps         473.23 ps        release 1.2
34   52 spare groups, hold repaired to the margins,    2,294       +89.8 ps          338.3 ps         473.11 ps        IR 3.02% on VDD (fail), M8 pins moved,
     M8 centred on the core                                                                                            spread fails on the final layout
35   58 groups, the switch's registers at the corner   n/a         n/a               n/a              n/a              stopped in the route stage (review R1)
36   M8 back at release 1.2's offset                   1,649       +92.2 ps (flow)   355.3 ps (fail)  472.98 ps (fail) spread 30.5 um (fail)
37   kinds with one cell in the middle of the group,   1,736       +61.1 ps          343.2 ps         473.00 ps        all 15 final checks pass
     the flops that the plls clock at the corner
38   pll_a path masters from the search on run 37      1,736       +61.1 ps          334.3 ps         473.38 ps        all 15 final checks pass; 35.124 mW (goal
                                                                                                                       35.10 mW missed)
39   power recovery in the eco stage, 40 ps kept       n/a         n/a               n/a              n/a              2 cells resized
40   the same, 15 ps kept                              n/a         n/a               n/a              n/a              2 cells resized
41   every leaf buffer of the tree in lvt              n/a         +51.9 ps          356.1 ps (fail)  473.38 ps        34.986 mW
42   early leaves in lvt, by their own arrival         n/a         +51.9 ps          350.1 ps (fail)  473.38 ps        35.051 mW
43   last leaves in lvt, by their latest sink          see the record                                                  release layout
===  ================================================  ==========  ================  ===============  ===============  ==========================================

Hold cells
----------

Release 1.2's census put 2,910 of its 4,823 hold cells on endpoints that were short in no mode
after the tree. The hold census of run 33 was taken again at two more stages, on the global
routes before their repair and on the routed layout before the eco stage, with the extracted
wires. Of those 2,910 cells, 2,058 served scan hops inside one tree, and 1,287 of these came
from the eco stage, whose endpoints stood at a median of 15.2 ps and at 8.8 ps at worst before
it, all above its 8 ps margin. The eco stage's log shows the repair finding one end under the
margin and padding the rest:

::

  [INFO RSZ-0046] Found 1 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |   6.884 |   0.000 | u_ts_bridge.stamp_pending\[5\]$_DFF_P_/SI
    final |       0 |    1714 |            0 |    +0.3% |  14.330 |   0.000 | g_cam\[2\]...word\[2\]$_DFF_P_/SI
  [INFO RSZ-0032] Inserted 1714 hold buffers.

The layout tool's repair keeps hold slack in hand at ends that meet the margin narrowly unless
it is told to repair only the ends that miss it (tool notes). The clock, route and eco stages
now repair to their margins (0, 10 and 8 ps) and no further. Run 38 added 672, 873 and 23 hold
cells in those stages, against 1,343, 1,967 and 1,714 on run 33:

::

  [INFO RSZ-0046] Found 71 endpoints with hold violations.     (run 34, eco stage)
    final |       0 |      62 |            0 |    +0.0% |   8.116 |   0.000 | u_embedded_store.held_word\[286\]$_DFF_P_/SI

Sign-off's worst hold fell from +13.3 ps to about +5 ps at FF, which the margins allow for:
they cover the move from global routes to the extracted layout and the 2 to 4 ps between the
flow's extracted figure and sign-off's.

Spare groups
------------

Run 34 placed 52 groups (44 by unit, 8 reach groups). Its spare check passed every item but
the spread on the final layout, where 25 flops of the clock switch stood 51.5 to 58.3 um from
the nearest group: the placement stage had placed the switch's group where those flops stood
during global placement, and the clock stage then packed them at the southwest corner. On the
placed design the tie cells of the nearest group lay 32.8 um from a register, because the
placement measured to group centres and a group is 8.59 um wide.

Run 36 took the switch's cells at the corner and 14 reach groups, each placed against the
groups already placed, and the placement stage now measures each kind's cells and stops past
the limit. Its first two tries stopped in the placement stage, on a script fault and then on
the limit (31.0 um to a nand2); the third placed every register within 28.9 um, but on its
final layout one register of the clock switch (``reset_age_b[0]``) lay 30.5 um from a tie
cell. That flop is clocked by a pll pin and packed at the corner by the clock stage, though no
switch pattern names it. Run 37 takes every flop that a pll pin clocks at the corner, as the
clock stage does, and puts the kinds with one cell in the middle of the group. Its placement
has every register within 26.8 um of each kind, and its final layout 28.3 um
(``reset_age_b[0]``, from a tie cell).

::

  PASS spare_spread: 13572 registers, farthest from the nearest spare of each kind (at most 30.0 um,
  Manhattan): nand2 24.1, nor2 23.8, inv 23.5, buf 26.9, aoi21 26.4, oai21 26.0, mux2 25.8, xor2 26.4,
  flop 22.7, reset_flop 27.4, tie_low 28.2, tie_high 28.3, worst u_clock_reset.reset_age_b[0]$_DFF_P_

Insertion at run 36
-------------------

Run 36 missed core_clk's insertion at SS at a store bank, 355.3 ps against 350, with the
registers at 317.4 ps or later:

::

  FAIL insertion core_clk func_a SS: max 355.3 ps (at most 350), min 317.4 ps, over 7563 sinks,
  latest u_embedded_store.u_bank0.u_macro/clk, 10 macros from 325.2 to 355.3 ps

The store banks' gate hung on a leaf buffer that drove it over 12.9 ps of wire. Run 37's
placement brought the banks back to 310.9 to 337.3 ps with no change aimed at them, and run
38's faster pin buffer and switch gate took 9 ps off the whole tree. The insertion of the store
banks therefore moves with the placement by about 20 ps, and no step holds it.

Root phase
----------

Run 37 met the phase at SS by nothing to spare with release 1.2's masters::

  PASS root_phase pll_a func_a SS: shortest 473.00 ps (at least 473) ... late rise 95.53 ps
  fall 95.03 ps high 473.00 ps low 474.00 ps

``scripts/root_phase_search.tcl`` timed 1,920 combinations on run 37's extracted wires at SS,
TT and FF: the pll_a pin buffer in BUFx16f lvt and slvt, the switch gate in ICGx2 lvt and slvt
and ICGx1 lvt, the NOR3 in four masters, the root NOR2 in four, five root buffers and four
buffers on ``test_mode``. The phase is half the period less the larger of the early and late
differences between fall and rise. 58 combinations kept every corner at 473.0 ps or more and
12 at 473.1 ps or more:

===========================================================================  ======  ======  ======
Pin buffer, switch gate, NOR3, root NOR2, root buffer, test_mode buffer       SS      TT      FF
===========================================================================  ======  ======  ======
BUFx16f lvt, ICGx2 lvt, NOR3x2 lvt, NOR2x1 slvt, BUFx10 rvt, BUFx4f (1.2)    473.00  473.12  473.12
BUFx16f slvt, ICGx2 slvt, NOR3x2 lvt, NOR2x1 slvt, BUFx10 rvt, BUFx5         473.40  473.31  473.32
BUFx16f slvt, ICGx2 slvt, NOR3x2 lvt, NOR2x1 slvt, BUFx10 rvt, BUFx4f        473.43  473.29  473.31
BUFx16f lvt, ICGx1 lvt, NOR3x1 lvt, NOR2x1 slvt, BUFx10 rvt, BUFx5           473.29  473.20  473.32
===========================================================================  ======  ======  ======

Run 38 takes the third row, which keeps the slvt pin buffer and switch gate that the clock
stage gives and release 1.2's other masters (``flow/settings/eco.tcl``), and measures 473.38,
473.30 and 473.31 ps at SS, TT and FF in func_a, with core_clk's insertion at 334.3 ps at SS.
Changing only a comment in the eco settings and running the eco stage again gave a final DEF
equal to run 38's (``cmp``).

Power
-----

The recording run of run 38 measured 35.124 mW against the goal of 35.10 mW (release 1.2:
35.095 mW)::

  FAIL  goals        3 of 4 items passed, 0 s
        fail power_mw: 35.124 (at most 35.1)

``make power-groups`` on that run split the difference: the logic drew 13 uW less, with 3,000
fewer hold cells, but the clock tree drew 47 uW more (2.604 mW against 2.557), with 1,360
cells against 1,387. The tree builder had chosen other sizes on the new placement (15
BUFx16f and 55 BUFx12f against 9 and 78), and the tree's cells are slvt, which leak ten times
as much as lvt ones (62 uW in all).

========  ==========================================================  =========  ===============
Run       Change in the eco stage                                     Power      Insertion at SS
========  ==========================================================  =========  ===============
38        none                                                        35.124 mW  334.3 ps
39, 40    power recovery of the logic, 40 and 15 ps of setup kept     n/a        n/a
41        every leaf buffer of the tree in lvt (771)                  34.986 mW  356.1 ps (fail)
42        leaves whose own late arrival at SS is 25 ps before the     35.051 mW  350.1 ps (fail)
          latest leaf of their clock (130 of 564)
43        leaves that drive no buffer, whose latest sink is 25 ps     see below  see below
          before the latest sink of their clock (229 of 515)
========  ==========================================================  =========  ===============

The power recovery of runs 39 and 40 resized 2 cells, since the worst path already stood at
its margin, and was taken out. Run 41 showed that lvt leaves save far more than their
leakage, because their internal power is lower too, but the latest sinks came 22 ps later.
Run 42 chose leaves by their own arrival, which missed that a leaf can drive further leaves:
the latest sink (``u_row_merger.u_burst_scheduler.camera_q[1]``) sat below an early leaf that
took lvt, and came 15.8 ps later. Run 43 takes only leaves that drive no other buffer, and
judges each by the latest sink below it, through any gates.

Static IR drop
--------------

Run 34 centred the M8 pairs on the core to bring the top rows nearer to a pair. Its sign-off
failed the drop on VDD:

::

  FAIL  ir           1 of 2 items passed, 1471 s
        fail drop/VDD: 3.0203 % (at most 3), 21.1 mV at clkbuf_4_2__f__014058_ (83.376, 130.41)

The worst point moved to a clock buffer in the west region that the move left 22 um from its
pair, and the hand-off abstract would have moved all ten M8 pin shapes by 8.8 um. Run 36 on
keep release 1.2's grid.

What was not run
----------------

The runs before 38 had no sign-off of their own but the slack and electrical checks (34, 37)
and the IR check (34). Run 35 was stopped in the route stage.
