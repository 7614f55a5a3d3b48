Release 1.3
===========

Release 1.3 is release 1.2's RTL, constraints, die, core and pins in a new base layout with 58
spare groups, back-end run 43 (*Layout of release 1.3*), with its recorded sign-off figures and
hand-off views at commit f73109f. It is signed off by the release run below, of commit 602b690 from a
clean checkout. Later commits change documents only.

Recording run of run 43
-----------------------

Run 43 is ``make final`` in the working tree at commit f419da6. Its own checks (``make
final-checks``) passed all 15 runs, the spare check among them. The checks whose figures the
record holds then ran in the working tree::

  signoff run signoff/capture_aligner.toml --only bench,size,placement,routing,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,power,goals,crossings,rtl --record -j 8 --out build/record43

::

  PASS  crossings    13 of 13 items passed
  PASS  slack        66 of 66 items passed, 412 s
  PASS  rtl          7 of 7 items passed, 951 s
        note: not a full proof: 782 of 41413 compare points rest on 20000 random cycles ...
  PASS  power        6 of 6 items passed, 977 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_row_cycles=5120 synth_cells=51220 die_area_um2=67743 core_area_um2=65482
  cell_area_um2=8973.2 wire_length_um=4.4277e+05 power_mw=35.075 period_ns=0.947
  setup_slack_ns=0.059559 hold_slack_ns=0.005896 timed_endpoints=84131 exceptions=26
  excepted_endpoints=2322 max_delays_ns=2.294

All 16 of its checks passed. Commit f73109f adds that record and the hand-off timing views;
``make handoff`` had passed its 8 checks on run 43, the drop-in check among them, and its
abstract came out byte for byte equal to release 1.2's. On run 38, whose eco stage had no lvt
leaves, the same recording run had failed the power goal (35.124 mW, layout record), and a
partial run (``--only structure,macros,grid,antenna,ir,lvs,equiv``) had passed structure, grid,
macros, equivalence, LVS and IR (1.95% and 2.21%) with the spares in the netlist.

Release run
-----------

A clean checkout of commit 602b690 (the record and views of f73109f, the pictures and the
layout record) in ``/work/rel8``, with an empty build folder, ran the whole ``make -j 4 signoff
SIGNOFF_FLAGS="-j 8 --release"`` on 8 threads with nothing else running. Its flow rebuilt the
layout from synthesis, and its final DEF equalled run 43's in the working tree (``cmp``). The
sign-off gave::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      7 of 7 items passed, 4 s
  PASS  structure    7 of 7 items passed, 58 s
  PASS  lvs          7 of 7 items passed, 290 s
  PASS  crossings    13 of 13 items passed, 298 s
  PASS  slack        66 of 66 items passed, 743 s
  PASS  equiv        6 of 6 items passed, 1014 s
  PASS  rtl          7 of 7 items passed, 1628 s
        note: not a full proof: 782 of 41413 compare points rest on 20000 random cycles ...
  PASS  power        6 of 6 items passed, 1721 s
  PASS  ir           2 of 2 items passed, 3505 s
  PASS  drc          3 of 3 items passed, 4962 s
        note: the deck ran on 143 of the die's 713 windows; --seed draws others
  PASS  gatesim      24 of 24 items passed, 5537 s
  PASS  mutants      2 of 2 items passed, 6153 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS capture_aligner: 30 passed; not applicable: frozen, antenna, levels, faults

Static IR drop was 1.92% on VDD (13.5 mV) and 2.18% on VSS (15.3 mV), with the worst points in
the top row at the north-east as on release 1.2. The mutant check's survivors were 20, 98 and
110, as in CI. In the same make the own checks of the layout (15 runs, the spare check among them) and of
its views (8 runs, the drop-in check among them) passed, each spoiled case failed as it must,
the shared-edge, switching, scan shift and four-state simulations passed, and the lockstep
bench passed its 3 seeds with 0 mismatches in about 52 million compares each and killed its
two mutants. The make exited 0 after 125 minutes.

Cells and hold cells
--------------------

``make power-groups cell-classes`` on run 43, with the power and placement of its recording run
(``ANALYSIS_SIGNOFF=build/record43``, 35.075 mW and 8,973.2 um2, as recorded), and the hold
census on run 43's final database and its tree database:

======================================  ================  ================
Class                                   Release 1.2       Release 1.3
======================================  ================  ================
Hold cells, short in functional modes   1,480, 96.6 um2   1,059, 72.7 um2
Hold cells, short in shift only         433, 31.2 um2     275, 23.3 um2
Hold cells, short in neither            2,910, 173.3 um2  319, 20.6 um2
Clock tree                              1,387, 302.0 um2  1,360, 296.3 um2
Repair buffers, rebuffer                3,753, 270.2 um2  3,795, 274.0 um2
Repair buffers, load slew               314, 28.1 um2     313, 27.7 um2
Spare cells                             none              928, 134.5 um2
Registers (DFF, DFFE, SDFF, SDFFE)      13,572            13,572
Total cells, area                       61,736, 9,027.0   59,512, 8,973.2
======================================  ================  ================

======================================  ==========  ==========
Power group (mW)                        1.2         1.3
======================================  ==========  ==========
Macros, Liberty dynamic and the adder   27.681      27.681
Clock tree                              2.557       2.561
Register clock pins                     2.826       2.824
Other register power                    0.243       0.242
Logic                                   0.416       0.403
Spare cells                             none        0.000
Leakage, all cells and macros           1.369       1.361
Total                                   35.095      35.075
======================================  ==========  ==========

What was not run
----------------

``make release-1.2`` and ``make release-1.0`` were not run. The spares were not used by any
change, so the metal-only flow they serve is described in the specification and untried.
