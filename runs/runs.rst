Runs
====

Slow-corner (SS) figures with 5% OCV; hold at the fast corner (FF) where the
stage has a clock tree. Placed runs use ideal clocks. Each row names its record.

===================  ==========  ==========  =========  ===========  ========  =====  =========  ==========  ==================
Run                  Stage       WNS func_a  TNS        Hold WNS     Overflow  DRC    Cells      Area um2    Record
===================  ==========  ==========  =========  ===========  ========  =====  =========  ==========  ==================
depth 16, FA/HA      placed      -15.2 ps    -15.2 ps   +16.6 ps     0.099     n/a    60,779 s   n/a         adder_cells
depth 16             placed      -0.4 ps     -0.4 ps    +17.2 ps     0.099     n/a    70,420     n/a         adder_cells
density 0.45         placed      -55.9 ps    n/a        n/a          n/a       n/a    60,779 s   n/a         placement_density
density 0.35         placed      -35.9 ps    n/a        n/a          n/a       n/a    60,779 s   n/a         placement_density
depth 8              placed      +38.5 ps    0          +16.0 ps     n/a       n/a    65,190     n/a         fifo_depth
depth 32             placed      -31.5 ps    -100.3 ps  +22.5 ps     n/a       n/a    81,298     n/a         fifo_depth
store banks apart    placed      -49.0 ps    -94.9 ps   +17.7 ps     n/a       n/a    65,190     n/a         first_full_pass
packer parity        placed      -1.9 ps     -1.9 ps    +14.8 ps     n/a       n/a    64,822     n/a         this table
rtl freeze           placed      -44.1 ps    -82.1 ps   +17.4 ps     n/a       n/a    65,020     38,080      this table
back end run 1       tree        -416.1 ps   n/a        +5.7 ps      n/a       n/a    74,437     n/a         first_full_pass
back end run 2       tree        +11.6 ps    0          +14.5 ps     n/a       n/a    76,126     n/a         first_full_pass
back end run 3       routed      n/a         n/a        n/a          0         1      79,282     n/a         first_full_pass
back end run 5       GDS         +31 ps      0          -6 ps        0         98     79,751     n/a         first_full_pass
back end run 7       GDS         +12.2 ps    0          +18.0 ps     0         n/a    89,868     n/a         second_pass
back end run 9       GDS         +17.8 ps    0          -15.2 ps     0         n/a    89,930     n/a         second_pass
back end run 10      GDS         +22.0 ps    0          +15.9 ps     0         n/a    89,340     39,159      third_pass
back end run 11      GDS         +31.3 ps    0          +1.3 ps      0         n/a    88,606     n/a         third_pass
back end run 12      GDS (ECO)   +31.3 ps    0          +1.3 ps      0         0      88,606     39,112      third_pass
back end run 13      GDS (ECO)   +25.0 ps    0          +5.3 ps      0         n/a    70,201     38,514      hold_repair
back end run 15      GDS (ECO)   +4.8 ps     0          -20.6 ps     0         n/a    70,460     38,526      hold_repair
back end run 17      GDS (ECO)   +24.3 ps    0          +10.7 ps     0         0      69,977     38,503      hold_repair
back end run 18      GDS (ECO)   +104.2 ps   0          +8.7 ps      0         0      69,001     n/a         clock_insertion
back end run 19      GDS (ECO)   +80.5 ps    0          +11.9 ps     0         0      69,069     n/a         clock_insertion
release 1.1 ECO      GDS (ECO)   +81.3 ps    0          +11.9 ps     0         0      69,015     n/a         store_bank_eco
back end run 21      GDS (ECO)   +41.4 ps    0          +10.8 ps     n/a       0      65,267     n/a         release_1_2_layout
back end run 22      GDS (ECO)   +53.4 ps    0          -17.1 ps     n/a       0      63,626     n/a         release_1_2_layout
back end run 23      GDS (ECO)   +126.6 ps   0          +12.9 ps     n/a       0      63,100     n/a         release_1_2_layout
back end run 24      GDS (ECO)   +107.9 ps   0          +11.8 ps     n/a       0      61,160     n/a         release_1_2_layout
back end run 25      GDS (ECO)   +92.5 ps    0          +12.5 ps     n/a       0      70,972     n/a         release_1_2_layout
back end run 26      GDS (ECO)   +87.3 ps    0          +12.9 ps     n/a       0      62,156     n/a         release_1_2_layout
back end run 27      GDS (ECO)   +86.5 ps    0          +9.9 ps      n/a       0      62,299     n/a         release_1_2_layout
back end run 28      GDS (ECO)   +127.5 ps   0          +9.3 ps      n/a       0      62,539     n/a         release_1_2_layout
back end run 31      GDS (ECO)   +72.1 ps    0          +11.0 ps     n/a       0      61,978     n/a         release_1_2
back end run 32      GDS (ECO)   +79.5 ps    0          +14.3 ps     n/a       0      61,736     n/a         release_1_2_layout
back end run 33      GDS (ECO)   +87.8 ps    0          +13.3 ps     n/a       0      61,736     n/a         release_1_2
back end run 34      GDS (ECO)   +89.8 ps    0          +6.2 ps      n/a       0      n/a        n/a         release_1_3_layout
back end run 36      GDS (ECO)   +92.2 ps f  0          +6.3 ps f    n/a       0      n/a        n/a         release_1_3_layout
back end run 37      GDS (ECO)   +61.1 ps    0          +5.3 ps      n/a       0      n/a        n/a         release_1_3_layout
back end run 38      GDS (ECO)   +61.1 ps    0          +5.3 ps      n/a       0      59,511     8,973.1     release_1_3_layout
back end run 41      GDS (ECO)   +51.9 ps    0          +6.1 ps      n/a       0      n/a        n/a         release_1_3_layout
back end run 42      GDS (ECO)   +51.9 ps    0          +5.4 ps      n/a       0      n/a        n/a         release_1_3_layout
back end run 43      GDS (ECO)   +59.6 ps    0          +5.9 ps      n/a       0      59,512     8,973.2     release_1_3
back end run 44      GDS (ECO)   +137.9 ps   0          +5.6 ps      n/a       0      60,349     9,119.6     release_1_4_layout
back end run 45      GDS (ECO)   +144.8 ps   0          +5.7 ps      n/a       0      60,357     9,120.1     release_1_4
back end run 46      GDS (ECO)   +139.8 ps   0          +5.8 ps      n/a       0      60,730     9,162.3     release_1_5_layout
back end run 48      GDS (ECO)   +82.8 ps    0          +4.4 ps      n/a       0      n/a        9,232.1     release_1_5_layout
back end run 49      GDS (ECO)   +84.9 ps    0          +5.8 ps      n/a       0      60,982     9,183.1     release_1_5_layout
back end run 50      GDS (ECO)   +123.1 ps   0          +5.6 ps      n/a       0      n/a        9,149.6     release_1_5_layout
back end run 51      GDS (ECO)   +77.6 ps    0          +4.3 ps      n/a       0      61,282     9,243.3     release_1_5_layout
back end run 52      GDS (ECO)   +118.1 ps   0          +5.7 ps      n/a       0      60,996     9,207.9     release_1_5
back end run 53      GDS (ECO)   +52.3 ps f  0          +6.9 ps f    n/a       0      n/a        n/a         release_1_6
back end run 54      GDS (ECO)   +109.8 f    0          +7.9 ps f    n/a       0      n/a        n/a         release_1_6
back end run 55      GDS (ECO)   +48.6 ps f  0          +8.0 ps f    n/a       0      n/a        n/a         release_1_6
back end run 56      GDS (ECO)   +48.7 ps f  0          +7.9 ps f    n/a       0      n/a        n/a         release_1_6
back end run 57      GDS (ECO)   +61.1 ps    0          +6.1 ps      n/a       0      62,034     9,327.0     release_1_6
back end run 58      GDS (ECO)   +85.5 ps f  0          +7.5 ps f    n/a       0      n/a        n/a         release_1_7
back end run 59      GDS (ECO)   +58.5 ps f  0          +8.1 ps f    n/a       0      n/a        n/a         release_1_7
back end run 60      GDS (ECO)   +69.4 ps    0          +3.2 ps      n/a       0      62,818     9,395.0     release_1_7
===================  ==========  ==========  =========  ===========  ========  =====  =========  ==========  ==================

Cells are placed cells without taps, or synthesized cells where marked s. Area is
the design area that the layout tool reports (``report_design_area``) after detailed
placement for the rtl freeze row and on the final database for runs 10 and 12;
earlier runs did not keep it. The
packer parity row is the placed run after the packer took each pixel's
parity as the beat arrives (commit d118f10). Its worst func_a path is the
scan_out[9] port path; the worst functional path has +19.4 ps. The rtl freeze row
is the placed run of commit 20f7f48 (``make timing`` in the CI check of commit
c5d082d). Its three failing endpoints are two scan_out port paths (-44.1 and
-37.2 ps) and a line bank's write position (-0.8 ps); all meet once the clocks are
built and the wires routed (run 12). The DRC column
of the routed runs counts router markers for run 3 and sign-off DRC markers
for run 5. Runs 7 and 9 give the flow's extracted setup; their hold column is
the flow's for run 7 and sign-off's (isp_tready in shift at FF) for run 9.
Runs 10 to 12 give sign-off's setup and hold; their cells count taps, as the
earlier back-end rows do, and run 12's DRC column counts the markers that sign-off judges.
Runs 13 to 17 count logic cells without taps, decaps and fillers. Run 13 gives sign-off's
setup and hold (``--only timing,power``), run 15 the flow's extracted figures, and runs 17
to 19 the whole sign-off's. Run 19 is run 18's routed database through the eco stage of
commit fab478a, and the same layout came out of the whole flow from a clean checkout
(release_1_0). The release 1.1 ECO row is run 19's final database through the ECO of
the store bank rule, with sign-off's figures from the clean-checkout recording run of
commit 87c368a (store_bank_eco, release_1_1). Run 14 stopped in the tree stage on a script fault, and run 16 was
stopped after the tree stage, whose hold repair showed the cost of the divider's readers
(hold_repair).
Runs 21 to 27 carry release 1.2's gated RTL; runs 21 to 26 give the flow's final extracted
setup and hold (run 22's hold is shift at FF on output ports), and runs 27, 28 and 31 give
sign-off's from recording runs of their figures (release_1_2). Runs 32 and 33 carry the
storage written as registers; run 32 gives the flow's final extracted figures and missed the
root phase, and run 33 gives sign-off's from its recording run (release_1_2). Runs 29 and 30 changed only the
chains' order and are in the layout record. Run 20, release 1.1's RTL folded into the
mainline and built by the mainline flow, reached GDS with +53.9 ps and +10.3 ps by the flow's
figures and is not a row. Their cells count logic cells without taps, decaps and fillers.
Runs 34 to 43 carry release 1.3's spare cells, and their cells count the 832 or 928 spares.
Runs 44 and 45 carry release 1.4's repaired RTL with the same 928 spares; both give sign-off's
setup and hold, run 44 from ``--only`` runs in the working tree and run 45 from its recording
run in a clean checkout (release_1_4). Run 46 carries release 1.5's first repair of the
merger; its setup and hold are sign-off's from its recording run in a clean checkout
(release_1_5_layout). Runs 48 and 49 carry the mend of the absent camera's drain rule, run 49
in its final form; both give sign-off's figures from recording runs in the working tree, and
run 48's cells were not counted. Run 47, on the mend's first form, reached GDS and was not
examined. Run 50 carries the line-1 rule and run 51 the release form of the mend, the hold of
ROW_TIMEOUT cycles, both with sign-off's figures from recording runs in the working tree; run
50's cells were not counted. Run 52 is run 51's netlist on the grid whose core straps stop
1 um from the macros, built from an empty build folder in the working tree, with sign-off's
figures from its recording run there. Runs 53 to 57 carry release 1.6's per-camera hold counts:
runs 53 and 54 the first form of the mend, runs 55 to 57 its release form. Runs 53 to 55 were
built from an empty build folder in the working tree and give the flow's final extracted figures
(marked f); runs 56 and 57 redid the eco stage on run 55's routed layout, and run 57 gives
sign-off's figures from its recording run there. Runs 58 to 60 carry release 1.7's hold in line
times of the sensor timing: run 58 its second form, runs 59 and 60 its release form, all in the
working tree, run 60 from an empty build folder. Runs 58 and 59 give the flow's final extracted
figures (marked f), and run 60 sign-off's from its recording run there.
Runs 34, 37, 41, 42 and 43 give sign-off's setup and hold (``--only slack``), and run 36 the
flow's final extracted figures (marked f); the area column is sign-off's ``cell_area_um2``.
Run 35 was stopped in the route stage after the review found that its M8 grid moved the supply
pins, and runs 39 and 40 changed only the eco stage's power recovery, which resized 2 cells;
all three are in the layout record.

