Release 1.2
===========

Release 1.2 is commit 685ca9b: release 1.1's function with clock gates on 11,000 registers
and the outline derived again, in back-end run 31 (*Layout of release 1.2*), with its
recorded sign-off figures and its hand-off views. Later commits change documents only.

Recording run
-------------

A clean checkout of commit 50cdccc (the flow of run 31) built the layout with ``make final``,
which gave a final DEF identical to the working tree's run 31, and its hand-off views with
``make handoff-views``. The checks whose figures the record holds then ran there, with the
release's goals in the configuration and the crossings check, which had failed on run 27::

  signoff run signoff/capture_aligner.toml --only bench,size,placement,routing,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,power,goals,crossings --record -j 8

::

  PASS  crossings    13 of 13 items passed, 246 s
  PASS  slack        66 of 66 items passed, 322 s
  PASS  power        6 of 6 items passed, 916 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_row_cycles=5120 synth_cells=51220 die_area_um2=67743 core_area_um2=65482
  cell_area_um2=9056.8 wire_length_um=4.4436e+05 power_mw=35.624 period_ns=0.947
  setup_slack_ns=0.072141 hold_slack_ns=0.011009 timed_endpoints=84131 exceptions=26
  excepted_endpoints=2318 max_delays_ns=2.294

All 15 of its checks passed. Commit 685ca9b adds that record and those views. In the working
tree, run 31's own checks (``make final-checks``) passed all 14 runs.

Release run
-----------

The same checkout, brought to commit 685ca9b (the record and the views, which equal its
build), ran the whole ``make -j 4 signoff SIGNOFF_FLAGS="-j 8 --release"`` on 8 threads. Its
flow and views were already built from the same files, so the make went on to the sign-off
command, the own checks with their spoiled cases and the simulations.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 4 s
  PASS  crossings    13 of 13 items passed, 501 s
  ERROR rtl          0 of 1 items passed, 356 s
        error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
        read_verilog: yosys exited with 1: rtl/ingress_fifo.sv:32: ERROR: syntax error, ...
  PASS  ir           2 of 2 items passed, 3340 s
  PASS  drc          3 of 3 items passed, 5377 s
  PASS  gatesim      24 of 24 items passed, 5409 s
  PASS  mutants      2 of 2 items passed, 5833 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL capture_aligner (not signed off): 29 passed; failed: rtl; not applicable:
  frozen, antenna, levels, faults

Release 1.2 is not signed off. The ``rtl`` check stops before it compares: the ingress FIFO's
storage, written one entry a clock gate, elaborates as a memory that the check cannot read,
where release 1.1's FIFO, loaded under one enable, read as registers. It is listed here and in the README, not in a pending file, since the sign-off command takes one list
of open items and the project's is the locked ``tb/pending``. The placed netlist's equivalence with the RTL (``make equivalence``) and
sign-off's equiv of the final netlist with the synthesized one pass. Static IR drop is 1.74%
(VDD) and 1.95% (VSS). The own checks, spoiled cases and simulations of that ``make signoff``
were still running when this record was written. The same steps on run 31's identical layout
in the working tree passed: ``make final-checks`` (14 runs), the spoiled cases, the shared-edge,
switching, scan shift and four-state simulations, the lockstep bench and its two mutants, and
the hand-off checks.

Analysis of the layout
----------------------

``make power-groups cell-classes`` on run 31, with the power and placement of a sign-off run of
those two checks alone (35.624 mW and 9,056.8 um2, as recorded):

::

  clock tree                                 1461 cells  316.1 um2   3.066 mW
  register clock pins                       13606 cells              2.842 mW
  other register power                                               0.254 mW
  logic                                     46534 cells              0.406 mW
  leakage, all cells and macros                                      1.372 mW
  enable muxes                               1139 cells  113.1 um2
  hold cells, short in functional modes      1646 cells  109.2 um2
  hold cells, short in neither               2932 cells  172.7 um2
  hold cells, short in shift only             635 cells   41.7 um2
  total                                     61978 cells 9056.8 um2  35.624 mW

Earlier release run
-------------------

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

``.ci/run`` passed on a fresh clone of commit 2ad311e with a scrubbed environment in 884 s
(14 min 44 s), beside the release run's flow, and on a fresh clone of commit 685ca9b in 1,250 s (20 min 50 s), beside the release run's
sign-off. The mutant run sets that time.
