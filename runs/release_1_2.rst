Release 1.2
===========

Release 1.2 is release 1.1's function with clock gates on 11,000 registers and the outline
derived again, in back-end run 33 (*Layout of release 1.2*), with its recorded sign-off
figures and its hand-off views at commit f823b47. It is signed off by the second release run
below, of commit dc88254 from a clean checkout. Later commits change documents only.

Recording run of run 33
-----------------------

Run 33 is ``make final`` in the working tree at commit 6990be7 (the storage written as
registers and the buffer on ``test_mode`` sized, layout record). A clean checkout of 6990be7
in its own build folder gave a final DEF, a final netlist and hand-off views identical to the
working tree's (``cmp``). Its own checks (``make final-checks``) passed all 14 runs. The checks
whose figures the record holds then ran in the working tree, with the rtl and crossings checks
that the release runs of commits 685ca9b and 2ad311e had failed::

  signoff run signoff/capture_aligner.toml --only bench,size,placement,routing,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,power,goals,crossings,rtl --record -j 8 --out build/record33

::

  PASS  crossings    13 of 13 items passed, 352 s
  PASS  slack        66 of 66 items passed, 483 s
  PASS  power        6 of 6 items passed, 1053 s
  PASS  rtl          7 of 7 items passed, 1159 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_row_cycles=5120 synth_cells=51220 die_area_um2=67743 core_area_um2=65482
  cell_area_um2=9027 wire_length_um=4.4423e+05 power_mw=35.095 period_ns=0.947
  setup_slack_ns=0.087756 hold_slack_ns=0.013327 timed_endpoints=84131 exceptions=26
  excepted_endpoints=2322 max_delays_ns=2.294

All 16 of its checks passed. Commit f823b47 adds that record and the views.

Release run
-----------

A clean checkout of commit 7506306 (the record and views of f823b47, and the layout record)
in ``/work/rel7``, whose build folder already held run 33's layout and views from commit 6990be7
(the same files), ran the whole ``make -j 4 signoff SIGNOFF_FLAGS="-j 8 --release"`` on 8
threads, beside the CI run of commit d6ba7ba for its first 28 minutes. The flow and the views
were up to date, so the make went on to the sign-off command, the own checks with their
spoiled cases and the simulations. It took 122 minutes::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 4 s
  PASS  crossings    13 of 13 items passed, 399 s
  PASS  lvs          7 of 7 items passed, 509 s
  PASS  slack        66 of 66 items passed, 514 s
  PASS  power        6 of 6 items passed, 2243 s
  PASS  rtl          7 of 7 items passed, 3338 s
        note: not a full proof: 733 of 41413 compare points rest on 20000 random cycles ...
  PASS  ir           2 of 2 items passed, 3833 s
  PASS  drc          3 of 3 items passed, 5829 s
        note: the deck ran on 143 of the die's 713 windows; --seed draws others
  PASS  gatesim      24 of 24 items passed, 6001 s
  PASS  mutants      2 of 2 items passed, 6780 s
        note: survivor 20 (all): rtl/clock_root_mux.sv:23: u_clock_reset.u_core_mux.clk1_n stuck at 0 ...
        note: survivor 98 (control): rtl/frame_parser.sv:122: '!embedded_done' stuck at 1 ...
        note: survivor 110 (control): rtl/axi_regs.sv:979: 'axi_arready && axi_arvalid' stuck at 1 ...
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS capture_aligner: 30 passed; not applicable: frozen, antenna, levels, faults

In the same make, ``make final-checks`` passed all 14 runs (the phase at 473.23, 473.25 and
473.25 ps), the shared-edge, switching (140 switches on the RTL, 100 on the final netlist),
scan shift (16 chains intact) and four-state simulations passed with their spoiled cases, and
the lockstep bench passed 3 seeds with 0 mismatches and killed its two mutants. The spoiled
case of the cell mix check failed::

  Error: cell_mix_check.tcl, 5 Empty command name ""
  the check missed the spoiled slvt_share

The spoil script cuts the first chain that starts on a scan flop after that flop, and looked
only for a scan flop's SI pin after it. On run 33 the first flop of chain 1 is followed by a
lockup latch, so the script found nothing and stopped, and the check never measured. Make then
started no further target of that step, so not all the other spoiled cases and hand-off checks
ran, and it exited 1.
Commit dc88254 lets the spoil script cut at a scan flop, a reset register's scan mux or a
lockup latch; the check itself is unchanged. In the working tree, on run 33's identical layout,
``make final-check-cases handoff-checks handoff-cases`` then passed: each of the four spoiled
cases failed as it must (cell mix: slvt_share 35.6%, utilization 86.5%, chains of 1 to 847
flops), the hand-off checks passed 7 of 7 runs, and both of their spoiled cases failed as they
must.

Second release run
------------------

The same checkout, brought to commit dc88254, ran the whole ``make -j 4 signoff
SIGNOFF_FLAGS="-j 8 --release"`` again on 8 threads, alone on the machine. The flow and views
were up to date. It exited 0 after 110 minutes::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  rebuilt      7 of 7 items passed, 3 s
  PASS  crossings    13 of 13 items passed, 303 s
  PASS  lvs          7 of 7 items passed, 324 s
  PASS  coverage     3 of 3 items passed, 2020 s
  PASS  bench        19 of 19 items passed, 2095 s
  PASS  ir           2 of 2 items passed, 2714 s
        note: static, with ideal supplies: VDD over its 21 pin shapes on M9; VSS over its 21 pin shapes on M9
  PASS  drc          3 of 3 items passed, 5114 s
  PASS  gatesim      24 of 24 items passed, 5785 s
  PASS  mutants      2 of 2 items passed, 6333 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS capture_aligner: 30 passed; not applicable: frozen, antenna, levels, faults

Its items: rtl proved 102 of 102 outputs, 12,860 of 13,593 registers' next states, every
register's clock, edge and reset and all 574 macro inputs, with 0 differences in 64 random runs
of 20,000 cycles for the rest; coverage 99.145% of lines and 97.981% of branches; mutants 29 of
30 (2 more proved equivalent) and 18 of 20 (4 proved equivalent, 1 set aside), the survivors
20, 98 and 110 (tool notes). IR drop was 1.90% on VDD and 2.23% on VSS, the worst points in
the top row at 282.29, 216.27 um and 282.29, 216.54 um. Then ``make final-checks`` passed all 14
runs, its four spoiled cases and the hand-off checks' two failed as they must, the hand-off
checks passed 7 of 7 runs, the shared-edge (12 tests), switching (7 runs and 140 switches on
the RTL, 5 and 100 on the final netlist), scan shift and four-state simulations passed with
their five spoiled cases, and the lockstep bench passed 3 seeds with 0 mismatches and killed
both of its mutants.

Analysis of the layout
----------------------

``make power-groups cell-classes`` on run 33, with the power and placement of its recording
run (``ANALYSIS_SIGNOFF=build/record33``, 35.095 mW and 9,027.0 um2, as recorded; each total
equals sign-off's):

::

  clock tree                                 1387 cells  302.0 um2   2.557 mW
  register clock pins                       13606 cells              2.826 mW
  other register power                                               0.243 mW
  logic                                     46366 cells              0.416 mW
  leakage, all cells and macros                                      1.369 mW
  enable muxes                               1118 cells  111.0 um2
  hold cells, short in functional modes      1480 cells   96.6 um2
  hold cells, short in neither               2910 cells  173.3 um2
  hold cells, short in shift only             433 cells   31.2 um2
  total                                     61736 cells 9027.0 um2  35.095 mW

Run 31, by the same targets: clock tree 1,461 cells and 3.066 mW, register clock pins
2.842 mW, hold cells 1,646, 2,932 and 635, 61,978 cells, 9,056.8 um2 and 35.624 mW.

First release run
-----------------

The first release run, from a clean checkout of commit 2ad311e (run 27's layout and record),
was stopped after 85 minutes. By then it had passed lock, rebuilt, placement, size, structure,
grid, design, lvs, macros, parasitics, electrical, slack, corners, coverage, equiv, routing,
exceptions, constrained, clocks, sdc, bench, power and ir, and failed crossings on the three
chains that runs 28 to 30 mended; drc, rtl, gatesim and mutants had not finished.

Release 1.1 rebuilt
-------------------

A clean checkout of commit 810eaa6, the mainline with the release targets, ran ``make
release-1.1``. It took commit 877506b's files from git into ``build/release_1_1/src`` and ran
that commit's ``make signoff`` with the release bars::

  PASS  rebuilt      7 of 7 items passed, 3 s
  PASS  mutants      2 of 2 items passed, 5160 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS capture_aligner_eco: 30 passed; not applicable: lock, antenna, levels, faults
  release 1.1: make signoff of its commit exited 0 after 113 min

The lock check had no locked files to compare in that folder, which lies outside the
project's tree. The release's own checks, spoiled cases and simulations passed.
``make release-1.0`` was not run.

CI
--

``.ci/run`` passed on a fresh clone of commit d6ba7ba without HOME in 1,693 s (28 min 13 s),
beside the release run of commit 7506306. An earlier try with an emptied environment stopped
in synthesis, which needs the flow's home in the environment as the machine sets it. It
passed on a fresh clone of commit 2ad311e with a scrubbed environment in 884 s
(14 min 44 s), beside the release run's flow, and on a fresh clone of commit 685ca9b in 1,250 s (20 min 50 s), beside the release run's
sign-off. The mutant run sets that time.
