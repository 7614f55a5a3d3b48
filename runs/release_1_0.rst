Release 1.0
===========

Release 1.0 is commit ed9327c on back-end run 19. Run 19 is run 18's routed layout
through the eco stage that sets the five cells of the pll_a path for the root phase
(*Clock insertion with the extracted wires*). The whole flow from a clean checkout
gave the same layout: the final DEF's components and nets of the clean checkout equal
those of the working build's run 19.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Run
     - Commit
     - Result
   * - ``make signoff``, clean checkout
     - f52ad1a
     - Back end to GDS, hand-off views, own checks, spoiled cases and simulations passed. The sign-off command refused ``--record`` with ``--release`` in one run.
   * - ``signoff run ... -j 8 --record``, same checkout and build
     - f52ad1a
     - SIGNOFF PASS, 29 checks, 4,507 s
   * - ``make handoff``, clean checkout
     - ed9327c
     - Views rebuilt from the clean flow; the abstract and view checks passed, and each failed on its spoiled view.
   * - ``signoff run ... -j 8 --release``, same checkout
     - ed9327c
     - SIGNOFF PASS, 30 checks, the record's 16 figures among them
   * - Own checks, spoiled cases and simulations of ``make signoff``, same checkout
     - ed9327c
     - Passed: root phase 473.29, 473.13 and 473.15 ps at SS, TT and FF, insertion, skew, cell mix and pins, each check failing on its spoiled case; shared-edge runs, switching (140 switches on the RTL, 100 on the netlist), scan shift and four-state simulations.

Commit ed9327c differs from f52ad1a only in ``runs/signoff.csv``, the runs table and
the design review, so its flow rebuilt the same layout. The first ``make signoff`` ran
the sign-off command with ``--record --release``, which it refuses, since a release
compares its figures with the record. Its other steps ran in full. The sign-off command
then ran alone with ``--record`` in the same checkout, and the release run at the
commit holding that record.

Sign-off of the recording run
-----------------------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 3 s
  PASS  lvs          7 of 7 items passed, 321 s
  PASS  slack        66 of 66 items passed, 442 s
  PASS  bench        19 of 19 items passed, 1306 s
  PASS  power        6 of 6 items passed, 2126 s
  PASS  ir           2 of 2 items passed, 3209 s
  PASS  gatesim      24 of 24 items passed, 3372 s
  PASS  drc          3 of 3 items passed, 3626 s
  PASS  mutants      2 of 2 items passed, 4507 s
  PASS  goals        2 of 2 items passed, 0 s
  figures: bench_row_cycles=5120 synth_cells=60576 die_area_um2=69765 core_area_um2=67470
    cell_area_um2=9672.2 wire_length_um=5.0671e+05 power_mw=46.49 period_ns=0.947
    setup_slack_ns=0.080455 hold_slack_ns=0.011897 timed_endpoints=83222 exceptions=26
    excepted_endpoints=2314 max_delays_ns=2.294
  SIGNOFF PASS capture_aligner: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst setup path is ``scan_in[8]`` to a trigger register's scan input in func_a at
SS (+80.5 ps), and the worst hold path a scan hop from the egress pipeline to a line
bank register in func_b at FF (+11.9 ps). IR drop is 2.56% on VDD and 2.68% on VSS.
The deck ran 258 rules on 148 of the die's 736 windows, and 50,509 markers in 16 rules
that stock blocks break too are not judged. LVS traced 0 shorts and 0 of 69,885 nets
open. Coverage is 99.10% of lines and 97.95% of branches. The draw caught 30 of 30
mutants (1 proved equivalent) and 18 of 20 control mutants (5 equivalent, 1 set
aside), and 113 and 115 survive (README).

Own checks on run 19
--------------------

::

  PASS root_phase pll_a func_a SS: shortest 473.29 ps (at least 473)
  PASS root_phase pll_a func_a TT: shortest 473.13 ps (at least 473)
  PASS root_phase pll_a func_a FF: shortest 473.15 ps (at least 473)
  PASS insertion core_clk func_a SS: max 344.3 ps (at most 350), min 305.1 ps
  PASS insertion axi_clk func_a SS: max 363.0 ps (at most 420), min 351.4 ps
  PASS skew core_clk func_a SS: 39.1 ps (at most 80)
  PASS slvt_share: 1508 of 69069 logic cells SLVT, 2.2% (at most 25%)
  PASS ports: 492 signal ports in the layout, 492 in the tables, faults: none
  switch_netlist: 5 runs, 100 switches: shortest high phase 473.5 ps, shortest low
    phase 473.5 ps, longest switch 13.186 ns (9.79 pll_b cycles)
  scan_shift: pass
  reset_x_rtl: pass
  reset_x_netlist: pass

Release run
-----------

::

  PASS  lock         2 of 2 items passed
  PASS  rebuilt      7 of 7 items passed
  PASS  slack        66 of 66 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        2 of 2 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS capture_aligner: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal the recording run's, which the record check compares.

The layout picture of run 19 is ``doc/images/layout_final.png``.
