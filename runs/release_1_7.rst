Release 1.7
===========

Release 1.7 is release 1.6 with the row merger's hold of an absent camera's next frame counted
in line times of the sensor timing (design review N22), laid out as back-end run 60 on release
1.5's die, core, pins, grid and spare plan. Its hand-off views are at commit a244e47 and its
recorded figures at commit 3df6654, whose release run gave SIGNOFF PASS.

The mend
--------

Release 1.6 ended the hold ``ROW_TIMEOUT`` + m x t cycles after the held frame's start of
frame, t being the time until the frame opened in the line bank. The lead that the arrival
window gives a camera with a smaller line delay is m line times, and t is a line time only when
line 0 follows the embedded line at the line rate. With an 86-beat embedded line and line 0
2,260 cycles after the start of frame, in frames every 88,000 cycles that end at their next
start of frame, a camera at line delay 0 leading cameras at delay 2 by 33,000 cycles lost one
start of frame, and its next hold ended at about 81,600 cycles from the others' start of frame,
before the output frame ended at 88,000: the frame was drained, and so was every later one
(``TIMEOUT_CNT`` 4 over five output frames).

The hold is now loaded at the held frame's start of frame with ``ROW_TIMEOUT``,
``ROW_TIMEOUT`` + 11,000 or ``ROW_TIMEOUT`` + 22,000 cycles (``ca_pkg::LINE_CYCLES``, the line
time that the specification gives for both modes, *Line timing*), the sums taken from the
register alone, and counts down (commit 14960a6). The 2-bit step that stood or counted up until
the frame opened is gone, and the group is 208 registers instead of 232.
``short_embedded_lost_start`` (after ``workload_a``, commit 4b91b93) sends the case: on the RTL
of commit b188897 camera 6 has no frame in output frame 2 and ``TIMEOUT_CNT`` is 2 when the
test ends; on the release RTL it passes.

A second form, which counted the m line times in the held camera's own line bank, from the end
of line 0 to the end of line m, and did not end the hold before line m had ended, was reviewed
by a reader with no part in it, with 43 directed simulations at the sensor rate against the RTL
of commit b188897 and that form. With ``ROW_TIMEOUT`` 5,000 it held a lagging camera's late
frame at lags of 46,500 to 60,000 cycles, and the other seven timed out in every output frame;
at the default ``ROW_TIMEOUT`` it drained late frames only up to a lag of about 44,000 cycles
(design review N26). It was laid out once (run 58) and replaced by the release form. The
review's runs were not repeated on the release form.

Checks before layout
--------------------

On the release RTL (commit 4b91b93), in the working tree:

- ``signoff run signoff/capture_aligner.toml --only bench``: 19 of 19 items, all twelve bench
  runs passing, 276 s in all. ``workload_a`` with ``short_embedded_lost_start`` simulates
  441 us, within the 371 to 491 us of the other runs.
- the lockstep bench against release 1.1 with the repairs, seed 1: 0 mismatches in 50,416,051
  compares, release 1.6's count.
- the gate-level run of ``workload_a`` with the new test on run 58's final netlist: 950 s of
  simulator time of sign-off's 1,200 s, beside other runs (125 s on the synthesized netlist).

Layout runs
-----------

=======  ==========================================  ===========  ===========  =================================
Run      Change                                      Setup (SS)   Hold (FF)    Outcome
=======  ==========================================  ===========  ===========  =================================
58       second form of the mend                     +85.5 ps f   +7.5 ps f    replaced after the review
59       release form, release 1.6's flow            +58.5 ps f   +8.1 ps f    root phase 472.19 ps at SS
60       run 59's flow, test_mode buffer moved       +59.1 ps f   +8.1 ps f    release layout
=======  ==========================================  ===========  ===========  =================================

Figures marked f are the flow's final extracted timing; the others are sign-off's. The runs
were built in the working tree, run 60 from an empty build folder.

On run 58 core_clk's insertion was 351.2 ps in func_b at SS against the 350 ps limit, at store
bank 0's SRAM, through an slvt BUFx6f leaf loaded with 30 fF (60 ps slew) ahead of the bank's
clock gate; that leaf in BUFx12f took it to 348.1 ps, and ``make final-checks`` then passed its
15 runs. The run was replaced when the review's findings changed the RTL.

Run 59, on the release RTL with release 1.6's flow less run 57's leaf swap (whose leaf the new
tree does not have), clocked core_clk at 333.9 ps in func_a and 336.1 ps in func_b at SS, but
failed the root phase: the low phase at the root test mux was 472.19 ps at SS, 472.57 at TT and
472.51 at FF against 473 ps, the late fall 1.31 ps after the rise. The cause was the buffer that
the repair puts on ``test_mode`` ahead of the switch NOR3's pin A (``load_slew6221``, BUFx4f
after the eco stage): it stood at (56.9, 55.4) um, 75 um from its loads at about (3, 3) um, and
the wire's 89 ps slew at pin A, held by case analysis, is the slowest of the NOR3's arcs, which
the timer takes for the NOR3's output. With pin A's arcs disabled in the timer the late fall
came 0.83 ps before the rise. A phase search over the six root cells' masters on run 59's wires
(``scripts/root_phase_search.tcl``, 2,160 combinations, the test_mode buffer up to BUFx16f)
found none at or above 473 ps, the best at 472.88 ps.

Run 60 is run 59's flow from an empty build folder with an eco stage that places the
test_mode buffer beside the NOR3 (``eco_moves`` in ``flow/settings/eco.tcl``, commit cad58ca),
legalized with the hold cells and routed again with its nets. Its synthesis gave run 59's 54,396
cells, and its eco stage found the same root cells by name. ``make final-checks`` passed its 15 runs: core_clk's insertion at SS
333.3 ps in func_a and 335.5 ps in func_b, axi_clk's 377.3 and 379.4 ps, skew 29.6 and 14.4 ps,
root phase 473.20, 473.38 and 473.37 ps at SS, TT and FF, 4.3% SLVT of 62,818 logic cells,
utilization 58.2%, 16 chains of 874 to 875 flops, spares within 25.9 um, and the pin tables
unchanged. ``make handoff`` passed its 8 runs and their spoiled cases, with the switching
simulation on run 60's final netlist passing (5 runs, 100 switches, 9.71 pll_b cycles at most,
shortest phase 473.5 ps).

Recording run of run 60
-----------------------

In the working tree, with the files of commit cad58ca, after run 60::

  signoff run signoff/capture_aligner.toml --only bench,size,placement,routing,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,power,goals,crossings,rtl,ir --record -j 8 --out build/record60

::

  PASS  slack        66 of 66 items passed, 211 s
  PASS  bench        19 of 19 items passed, 333 s
  PASS  rtl          7 of 7 items passed, 777 s
  PASS  power        6 of 6 items passed, 2403 s
  PASS  ir           2 of 2 items passed, 2714 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_row_cycles=5120 bench_workload_end_ns=1.5e+05 synth_cells=54386 die_area_um2=67743
  core_area_um2=65482 cell_area_um2=9395 wire_length_um=4.6588e+05 power_mw=35.534 period_ns=0.947
  setup_slack_ns=0.069388 hold_slack_ns=0.00315 timed_endpoints=86644 exceptions=26

placement, size, crossings, parasitics, electrical, corners, routing, constrained, clocks,
exceptions and sdc passed as well. The worst setup path runs from camera 4's lane flush flag to
its ingress FIFO's read pointer (+69.4 ps, func_a at SS); the worst hold end is camera 6's line
bank SRAM data input 27 at FF (+3.2 ps, where the flow's extracted figure was +8.1 ps). IR drop
was 1.56% on VDD at a clock tree leaf buffer (225.18, 213.03 um) and 1.67% on VSS at an egress
pipeline register (227.12, 217.62 um). Power is counted over ``workload_a`` up to its end at
150,002 ns of the run's 441,494 ns, before ``short_embedded_lost_start``: 35.534 mW, 118 uW under
run 57, against the goal of 35.66 mW that release 1.7 keeps from release 1.6; the difference was
not split by ``make power-groups``. The cell area is 9,395.0 um2, 68.0 um2 over run 57, against
the goal of 9,420 um2.

Coverage and mutants
--------------------

In the working tree on the release RTL, ``signoff run signoff/capture_aligner.toml --only
coverage -j 4`` passed: lines 99.3% (1,601 of 1,612), branches 98.2% (667 of 679). The one
unreached point of the hold count is its load for m = 1 (``rtl/row_merger.sv``, a camera exactly
one line delay below the smallest present); the others lie in the register file and the frame
parser.

``signoff run signoff/capture_aligner.toml --only mutants -j 6`` passed, beside the release run:
27 of 30 and 18 of 20 caught, 4 control mutants proved equivalent and 1 set aside by rule. The
survivors are release 1.6's: 17 (the status request synchronizer unreset), 19 (camera 5's FIFO
write-side catch flops unreset) and 21 (the core root mux's inverted select stuck at 0), and
control mutants 99 (``embedded_beat_after_done``) and 111 (``read_word_idle``).

Release run of commit 3df6654
-----------------------------

A clean checkout of commit 3df6654 beside the working tree, with an empty build folder, ran::

  make -j 4 signoff SIGNOFF_FLAGS="-j 8 --release"

from 07:57 to 11:14 (3 h 17 min), beside the mutant run above for its first 40 minutes. Its
flow rebuilt run 60: the final DEF and netlist are byte for byte those of the working tree's
build. The sign-off gave::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 2 s
  PASS  lvs          7 of 7 items passed, 236 s
  PASS  slack        66 of 66 items passed, 274 s
  PASS  bench        19 of 19 items passed, 603 s
  PASS  coverage     3 of 3 items passed, 2415 s
  PASS  equiv        6 of 6 items passed, 3468 s
  PASS  rtl          7 of 7 items passed, 3921 s
  PASS  power        6 of 6 items passed, 4326 s
  PASS  ir           2 of 2 items passed, 5358 s
  PASS  drc          3 of 3 items passed, 7703 s
        note: the deck ran on 143 of the die's 713 windows; --seed draws others
  PASS  gatesim      24 of 24 items passed, 8134 s
  PASS  mutants      2 of 2 items passed, 10741 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS capture_aligner: 30 passed; not applicable: frozen, antenna, levels, faults

and placement, size, structure, design, grid, crossings, parasitics, electrical, corners,
routing, macros, constrained, clocks, exceptions and sdc passed too. The figures equal the
recording run's. Coverage and mutants equal the working tree's runs above. The gate-level runs
on the final netlist took at most 999.8 s of simulator time of sign-off's 1,200 s
(``backpressure``, all-ones start); ``workload_a`` with ``short_embedded_lost_start`` took 868 to
875 s, ``lost_frame`` 914 to 924 s, ``reset_each`` with ``shared_hold_lost_start`` 919 to 927 s.

After the sign-off the make ran the own checks: ``make final-checks`` 15 of 15 (the figures of
run 60 above) and the hand-off checks 8 of 8, each spoiled case failing as it must; the
switching simulations (7 RTL runs with 140 switches and 5 netlist runs with 100, 9.71 pll_b
cycles at most, phases of 473.5 ps), the scan shift simulation (16 chains intact), the four-state
runs, the FIFO depth bench (8, 16 and 32 pass, 12 refused) and the shared-edge runs of the twelve
bench runs, with the spoiled cases of the four-state, scan and switching runs failing as they
must; and the lockstep bench against
release 1.1 with the repairs: seeds 1 to 3 with 0 mismatches in 50,416,051, 52,652,805 and
51,662,858 compares, and both lockstep mutants (``embedded_beat_after_done``,
``root_mux_scan_stuck``) caught.
