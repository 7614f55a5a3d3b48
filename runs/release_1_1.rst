Release 1.1
===========

Release 1.1 is commit 877506b, release 1.0's layout (back-end run 19) with the functional ECO
of the store bank rule (*Store bank rule as a functional ECO*). Its RTL, model and
testbench are release 1.0's with ``eco/store_bank.patch`` applied, and its sign-off
configuration is ``signoff/capture_aligner_eco.toml``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Run
     - Commit
     - Result
   * - ``make -j 4 signoff THREADS=8 SIGNOFF_FLAGS="-j 8 --record"``, clean checkout
     - 87c368a
     - 101 min. Release 1.0's back end to GDS, the ECO and its views built. Sign-off: 29 checks passed, ``rebuilt`` failed because ``handoff/`` still held release 1.0's views (the 6 timing views differ in 1 to 6 entries, port arcs of scan_in[14], axi_araddr[11] and axi_araddr[12] by 0.6 to 2.2 ps), 14 figures recorded. ``make eco-checks``: 14 runs pass, and each own check and hand-off check fails on its spoiled case. ``make eco-sims``: the shared-edge check in all 12 testbench runs, 140 switches on the patched RTL and 100 on the ECO netlist (shortest phase 473.5 ps, longest switch 9.79 pll_b cycles), scan shift through all 16 chains, and the four-state reset on the RTL and the netlist pass; each bad input fails
   * - ``make -j 4 signoff THREADS=8 SIGNOFF_FLAGS="-j 8 --release"``, clean checkout
     - 877506b
     - SIGNOFF PASS, 31 checks passed (``rebuilt`` 7 of 7, ``record`` 16 of 16, ``frozen`` 7 of 7, ``goals`` 6 of 6), 5,108 s for the sign-off command. ``make eco-checks`` and ``make eco-sims`` pass as in the recording run, every spoiled case and bad input failing as it must. The whole ``make signoff`` took 109 min and ended with exit 0
   * - ``make handoff`` (release 1.0's views), then ``signoff run signoff/capture_aligner.toml --only rebuilt,lock,design``, same checkout
     - 877506b
     - Views rebuilt from release 1.0's layout, checks pass and fail on their spoiled views; the main configuration's ``rebuilt``, ``lock`` and ``design`` pass against ``handoff/release_1_0/``
   * - ``.ci/run`` on a fresh clone, beside the recording run
     - 7c02bde
     - Passed in 24 min 46 s, both configurations' function checks among the steps
   * - ``.ci/run`` on a fresh clone, alone
     - 569d701
     - Passed in 21 min 57 s; the two mutant runs, 1,314 s and 1,169 s side by side, set the time

Sign-off of the release run
---------------------------

Commit 877506b, clean checkout, ``make signoff SIGNOFF_FLAGS="-j 8 --release"``:

::

  PASS  rebuilt      7 of 7 items passed, 3 s
  PASS  lock         1 of 1 items passed, 3 s
  PASS  frozen       7 of 7 items passed, 184 s
  PASS  equiv        6 of 6 items passed, 524 s
  PASS  slack        66 of 66 items passed, 585 s
  PASS  bench        19 of 19 items passed, 1379 s
  PASS  power        6 of 6 items passed, 2582 s
  PASS  rtl          7 of 7 items passed, 3081 s
  PASS  ir           2 of 2 items passed, 3649 s
  PASS  gatesim      24 of 24 items passed, 4308 s
  PASS  drc          3 of 3 items passed, 4450 s
  PASS  mutants      2 of 2 items passed, 5108 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_row_cycles=5120 synth_cells=60381 die_area_um2=69765 core_area_um2=67470 cell_area_um2=9661
    wire_length_um=5.069e+05 power_mw=46.457 period_ns=0.947 setup_slack_ns=0.081267 hold_slack_ns=0.011897
  SIGNOFF PASS capture_aligner_eco: 31 passed; not applicable: antenna, levels, faults

Sign-off of the recording run
-----------------------------

Commit 87c368a, clean checkout, ``make signoff SIGNOFF_FLAGS="-j 8 --record"``, lines
picked from its log and its report (``build/signoff/capture_aligner_eco/report.json``):

::

  FAIL  rebuilt      1 of 7 items passed, 2 s
          fail handoff/capture_aligner.func_a.SS.lib: 5 entries differ from build/eco/handoff/capture_aligner.func_a.SS.lib:
            capture_aligner/bus/axi_araddr[12]/timing/fall_constraint/values (-50.47 against -51.12), ...
  PASS  lock         1 of 1 items passed, 2 s
  PASS  frozen       7 of 7 items passed, 201 s
          note: placement: frozen.except allows 67 changes
          note: clock_tree: frozen.except allows 24 changes
  PASS  slack        66 of 66 items passed, 330 s
          pass setup/func_a/SS: 0.081267 ns (at least 0), scan_in[8] to g_trig[5].u_trigger_gen.trigger_ns[0]$_SDFFE_PP0P_/SI
          pass hold/func_b/FF: 0.011897 ns (at least 0), u_row_merger.u_egress_pipeline.read_camera[3]$_SDFF_PP0_/QN to
            g_cam[5].u_lane.u_line_bank.need_q[8]$_SDFF_PP0_/SI
  PASS  lvs          7 of 7 items passed, 404 s
          pass opens: 0 of 69831 nets open
  PASS  equiv        6 of 6 items passed, 588 s
          pass registers: 13584 of 13584 registers' next states proved equal to the synthesised netlist
  PASS  power        6 of 6 items passed, 1829 s
          pass total: 46.46 mW on the run test=workload_a, mode func_a, corner TT
  PASS  rtl          7 of 7 items passed, 2824 s
          note: not a full proof: 883 of 41404 compare points rest on 20000 random cycles
  PASS  ir           2 of 2 items passed, 3050 s
          pass drop/VDD: 2.5641 % (at most 3), 17.9 mV at clkbuf_leaf_32__014038_ (88.182, 110.97)
          pass drop/VSS: 2.6749 % (at most 3), 18.7 mV at clkbuf_leaf_32__014038_ (88.182, 111.24)
  PASS  gatesim      24 of 24 items passed, 4044 s
          pass synth/test=store_parity: passes from seed1, seed2, seed3, ones
  PASS  drc          3 of 3 items passed, 4056 s
  PASS  mutants      2 of 2 items passed, 4695 s
          pass control: 95 % (at least 70), 19 of 20 caught (3 others proved equivalent, 1 set aside)
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_row_cycles=5120 synth_cells=60381 die_area_um2=69765 core_area_um2=67470
    cell_area_um2=9661 wire_length_um=5.069e+05 power_mw=46.457 period_ns=0.947
    setup_slack_ns=0.081267 hold_slack_ns=0.011897 timed_endpoints=83078
  SIGNOFF FAIL capture_aligner_eco (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

Frozen figures against the ECO's goals
--------------------------------------

=================  ====  ========  =====================================================
Figure             Goal  Measured  What it counts
=================  ====  ========  =====================================================
cells_added        40    13        the 11 cells of the new bank select and 2 hold cells
cells_removed      80    67        24 registers, 42 gates and 1 repair buffer
cells_moved        0     0         cells of run 19 in another place or orientation
nets_rerouted      300   240       nets whose wires differ from run 19's, the router's
                                   repairs beside the 147 nets it was given included
=================  ====  ========  =====================================================

Before and after the ECO
------------------------

Sign-off figures of release 1.0 (run 19, recording run at commit f52ad1a) and of the
ECO layout (recording run at commit 87c368a):

=========================  =====================  =====================
Figure                     Release 1.0 (run 19)   Release 1.1 (ECO)
=========================  =====================  =====================
Setup, worst               +80.5 ps               +81.3 ps
Hold, worst                +11.9 ps               +11.9 ps
Power (workload_a, TT)     46.49 mW               46.46 mW
IR drop VDD, VSS           2.56%, 2.68%           2.56%, 2.67%
Cell area                  9,672.2 um2            9,661.0 um2
Logic cells                69,069                 69,015
Synthesized cells          60,576                 60,381
Timed endpoints            83,222                 83,078
Wire length                506,715 um             506,898 um
Line, branch coverage      99.10%, 97.95%         99.10%, 97.94%
=========================  =====================  =====================

The worst setup path is a scan input port path in both. On the ECO layout the new bank
select (``u_embedded_store.port_bank``) has +86.8 ps in the flow's final report at SS,
against the flow's +89.8 ps for run 19's worst path. The own checks of ``make eco-checks``
read the same insertion, skew and root phase as run 19's to 0.01 ps.
