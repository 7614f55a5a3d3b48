Layout of release 1.2
=====================

Release 1.2 has release 1.1's function with 335 more clock gates on register groups
(*Capture aligner specification*, section Power and area recovery). Back-end runs 20 to 33
took that RTL to a layout that meets the insertion, phase, skew and hold budgets with the
goals of the release. Each run is ``make final THREADS=8`` in the working tree from the stage
that changed; runs 25 and the tree experiments were judged at the tree or the final
database and not taken further. Insertion and phase are the project's checks
(``make clock-tree-check root-phase-check``) on the final database with the wires
extracted, area is the sum of the kit LEF sizes over the final DEF without taps, decaps
and fillers (the sign-off's ``cell_area_um2`` rule), and power is sign-off's at TT with the
activity of ``workload_a``.

Runs
----

===  =================================================  ======================  ==========  =============  ===============  =================
Run  Change                                             Area um2                Hold cells  Clock buffers  Setup func_a SS  Insertion SS
===  =================================================  ======================  ==========  =============  ===============  =================
1.1  release 1.1 (ECO layout)                           9,661.0                 3,246       458            +81.3 ps         344.3 ps
20   release 1.1's RTL folded in, mainline flow         n/a                     n/a         n/a            +53.9 ps         not measured
21   register file and lane gates, release 1.1 outline  9,310.1                 4,962       762            +41.4 ps         not measured
22   every gate, outline derived again                  9,189.8                 6,943       1,078          +53.4 ps         359.6 ps (fail)
23   trees met in shift, chains start on core_clk       9,220.3                 5,789       1,631          +126.6 ps        not measured
24   gates sized by fanout, slvt shift chains           8,999.6                 4,381       1,051          +107.9 ps        366.8 ps (fail)
25   as 26, and gates with buffers below moved up       9,626.9                 13,698      1,068          +92.5 ps         395.2 ps (fail)
26   leaves of 40 registers within 60 um                9,062.7                 5,433       1,067          +87.3 ps         349.3 ps
27   pll_a path masters from the phase search           9,071.3                 5,576       1,434          +86.5 ps         313.7 ps
28   no chain start on a synchronizer's first stage     n/a                     n/a         n/a            +121.8 ps        311.9 ps
29   no tree change after a first stage                 n/a                     n/a         n/a            +82.6 ps         not measured
30   no tree change after any synchronizer flop         n/a                     n/a         n/a            +61.0 ps         phase fails at FF
31   pll_a path masters from the search on run 30       see the release record                                              333.5 ps
32   FIFO entries and bank queue written as registers   n/a                     n/a         n/a            +79.5 ps         phase fails at SS
33   buffer on test_mode at the switch NOR3 sized       see the release record                                              339.8 ps
===  =================================================  ======================  ==========  =============  ===============  =================

Run 22 drew 35.31 mW in a sign-off power run alone (``--only power``) against release 1.1's
46.46 mW, so the clock gates gave more than the plan's estimate, and power was not in question
after it.

Hold cells and the trees in shift
---------------------------------

Run 22's 6,943 hold cells against 3,246 came from two causes. A register without its feedback
mux has a shorter data path, so paths that were just long enough now need a cell. In shift
every tree starts at ``scan_clk``, and run 22's final timing missed hold in shift at FF by up
to 17.1 ps on ``fsync``, ``cam_tready`` and ``axi_wready``, whose registers' trees arrive well
before the mean that the ports are timed against. Run 23 put back the buffer chains on the
``scan_clk`` inputs of the receive, time base and axi test muxes that run 15 had tried, and
started every chain on the core_clk flop nearest its scan input:

::

  scan_clk into u_clock_reset.u_rx_mux.u_ao: 8 cells, 95.0 ps of 89.8 ps at FF
  scan_clk into u_clock_reset.u_ts_mux.u_ao: 8 cells, 95.7 ps of 92.7 ps at FF
  scan_clk into u_clock_reset.u_axi_mux.u_ao: 3 cells, 38.1 ps of 40.8 ps at FF

The chains were rvt BUFx2, which slow more than the slvt tree from FF to SS, and at the tree
stage of run 23 the receive FIFO's inputs missed hold in shift by up to 86 ps at SS
(``cam_tdata[165]`` into ``g_cam[6].u_lane.u_ingress_fifo.mem[0][21]``). Run 24 built the
chains from slvt BUFx2, and started each chain on a core_clk flop that no gate clocks. Its
final timing met hold in every mode at SS and FF with 4,381 hold cells.

Gates in the tree
-----------------

On run 22 the latest core_clk sinks at SS were the egress bus registers behind their gate,
at 359.6 ps, because the tree builder balances a gate as a leaf and the gate's own delay and
the buffer below it came on top. Run 24 gave each group gate an slvt master sized by its
fanout before the tree, so that most drive their registers directly; the clock buffers fell
from 1,631 to 1,051. The insertion rose to 366.8 ps all the same, since the free registers
now sat seven cells below the root mux, against six on release 1.1:

======================  ======  =============  =========  =========
Sinks, run 24, SS       Count   Cells below    Mean       Latest
                                the root mux
======================  ======  =============  =========  =========
free registers          1,765   7              341.4 ps   358.0 ps
registers behind a      3,708   7              342.8 ps   357.7 ps
group gate              1,816   8              349.6 ps   366.8 ps
camera gate's           264     7 and 8        352.7 ps   360.8 ps
SRAMs                   10      7              351.0 ps   360.8 ps
======================  ======  =============  =========  =========

The tree stage was then tried on run 24's placement with one setting changed at a time,
judged by the tree builder's own latency report (``CTS-0901``, which read 370.3 ps for run
24 against 366.8 ps extracted):

=================================================  =====================
Tree stage on run 24's placement                   Latency, CTS-0901
=================================================  =====================
run 24's settings                                  338.1 to 370.3 ps
skew limit 70 ps instead of 40                     334.0 to 361.8 ps
buffers BUFx8 and up only                          311.2 to 367.8 ps
gates left at the wrapper's ICGx2 lvt, skew 70     333.8 to 380.5 ps
leaves of at most 40 registers within 60 um        329.8 to 356.7 ps
the same with a skew limit of 70                   317.9 to 358.5 ps
leaves of 64 within 80 um, skew limit of 70        322.5 to 356.2 ps
leaves of 24 within 40 um                          329.6 to 356.9 ps
leaves of 40 with a slew aim of 70 ps              317.4 to 354.7 ps
the merger's 28 gates bypassed, leaves of 40       344.2 to 371.8 ps
gates copied by the tree builder                   338.1 to 370.3 ps (1 copy)
=================================================  =====================

The leaf clusters took 14 ps off the latest sink, and no other setting added to that at the
same slew. Run 25 also moved the 237 group gates with buffers below them up to the net that
feeds their leaf buffer, as the bank gates are moved. That put their registers a buffer
earlier than the free ones, the hold repair then added 13,698 cells, and the latest sink came
at 395.2 ps, so the move was taken out. Run 26, with the leaf clusters alone, met the
insertion at 349.3 ps at SS in func_a (340.3 in func_b), with the SRAMs latest.

Root phase
----------

Run 26 missed the phase at the root test mux at SS with release 1.1's masters on the pll_a
path:

::

  FAIL root_phase pll_a func_a SS: shortest 472.92 ps (at least 473) of 947.0 ps at
  u_clock_reset.u_core_mux.u_ao/Y from pll_a, ... late rise 109.98 ps fall 109.39 ps

``scripts/root_phase_search.tcl`` timed 1,050 combinations of masters at SS, TT and FF on run
26's extracted wires: the pin buffer kept, the switch gate in ICGx1 and ICGx2, the NOR3 in x1
and x2, the root NOR2 in xp67 and x1, each in several flavours, and seven root buffers from
BUFx10 to BUFx16f. The timer gave release 1.1's masters 472.918 ps, as the check did. Seven
combinations kept every corner at 473.15 ps or more. The insertion of the best sixteen was
then timed at SS with the same wires (``replace_cell`` and the check's arrival rule):

=============================================================  ===========  ===============
Switch gate, NOR3, root NOR2, root buffer                      Worst phase  Insertion at SS
=============================================================  ===========  ===============
ICGx1 lvt, NOR3x1 rvt, NOR2xp67 lvt, BUFx10 rvt (release 1.1)  472.92 ps    349.3 ps
ICGx2 lvt, NOR3x2 lvt, NOR2x1 slvt, BUFx10 rvt                 473.23 ps    331.3 ps
ICGx2 slvt, NOR3x2 lvt, NOR2x1 slvt, BUFx12f slvt              473.22 ps    312.2 ps
ICGx2 slvt, NOR3x2 lvt, NOR2x1 slvt, BUFx16f slvt              473.21 ps    314.1 ps
ICGx2 slvt, NOR3x2 lvt, NOR2x1 slvt, BUFx12f lvt               473.21 ps    316.7 ps
ICGx2 slvt, NOR3x1 slvt, NOR2xp67 slvt, BUFx12f rvt            473.18 ps    330.1 ps
=============================================================  ===========  ===============

The stronger root mux and root buffer give back the 23 ps that release 1.1's phase fix had
cost, and more. Run 27 took the third row in the eco stage (``flow/settings/eco.tcl``), and met
the phase at 473.19, 473.12 and 473.06 ps at SS, TT and FF.

The chain fixes of runs 28 to 30 (below) moved the flops near the root, and run 30 missed the
phase at FF with run 27's masters::

  FAIL root_phase pll_a func_a FF: shortest 472.98 ps (at least 473) of 947.0 ps ...
  late rise 54.17 ps fall 54.69 ps high 474.02 ps low 472.98 ps

The same search on run 30's extracted wires gave two combinations over 473.10 ps, release 1.1's
masters (473.17 ps, 353.0 ps of insertion at SS) and an lvt ICGx2, a NOR3x2, an slvt NOR2x1 and
release 1.1's BUFx10 root buffer (473.14 ps, 334.7 ps); run 27's masters read 472.975 ps there,
as the check did. Run 31 takes the second in the eco stage and measures 473.30, 473.14 and
473.15 ps at SS, TT and FF, with core_clk's insertion at 333.5 ps at SS.

Run 32 (the storage written as registers, below) moved the cells near the root, and missed
the phase at every corner of func_a with run 31's masters::

  FAIL root_phase pll_a func_a SS: shortest 472.13 ps (at least 473) of 947.0 ps ...
  early rise 76.19 ps fall 76.20 ps ..., late rise 97.29 ps fall 98.66 ps high 474.87 ps low 472.13 ps

The early arrivals were balanced; the late fall came 1.37 ps after the late rise. The timer
gives the switch NOR3's output the slowest slew of all its arcs, test_mode's among them
though case analysis holds it (runs/clock_insertion.rst). On run 32 the hold and slew repair
had put an HB1xp67 on test_mode next to the NOR3, whose pin A then saw 173 ps of late slew,
against 38 ps from run 31's BUFx5; the NOR3's late output slew rose from 24.6 to 40.3 ps at SS.
``scripts/root_phase_search.tcl`` on run 32's extracted wires, with that buffer in the cell
list and the other masters kept, gave at SS, TT and FF (fall less rise, early and late, ps):

=====================  ================  ================  ================
Buffer on test_mode    SS                TT                FF
=====================  ================  ================  ================
HB1xp67 rvt (run 32)   +0.01 / +1.37     -0.42 / +0.69     -0.46 / +0.86
BUFx2 rvt              +0.01 / +0.64     -0.42 / +0.37     -0.45 / +0.42
BUFx3 rvt              +0.06 / +0.19     -0.36 / +0.00     -0.33 / +0.22
BUFx4 rvt              +0.13 / +0.15     -0.33 / -0.04     -0.31 / +0.15
BUFx4f rvt             +0.25 / -0.24     -0.26 / -0.20     -0.26 / +0.03
BUFx5 rvt              +0.28 / -0.23     -0.24 / -0.23     -0.26 / -0.01
BUFx4f lvt             +0.38 / -0.54     -0.18 / -0.35     -0.23 / -0.05
BUFx6f rvt             +0.43 / -0.65     -0.12 / -0.47     -0.20 / -0.17
BUFx8 rvt              +0.41 / -0.50     -0.14 / -0.42     -0.21 / -0.15
=====================  ================  ================  ================

The phase is half the period less the largest of these figures, so the BUFx4f rvt, at most
0.26 ps, gives 473.24 ps. The eco stage now finds that buffer by its place, as the driver of
the NOR3's test_mode pin, and swaps it with the other masters (``flow/eco.tcl``,
``flow/settings/eco.tcl``). Run 33 measures 473.23, 473.25 and 473.25 ps at SS, TT and FF in
func_a and 672.96 ps or more in func_b, with core_clk's insertion at 339.8 ps at SS
(``make final-checks``, 14 of 14 runs passed).

Scan chains and the synchronizers
---------------------------------

The release run of commit 2ad311e (run 27's layout) failed the crossings check on three
chains::

  FAIL  crossings    12 of 13 items passed, 233 s
        fail synchroniser/g_cam[*].u_lane.u_ingress_fifo.write_gray: ... stage 1 of 2
        (g_cam[4].u_lane.u_ingress_fifo.u_read_sync.stages[2]) must feed one flip-flop of its
        own clock and nothing else, and feeds g_cam[4].u_lane.u_ingress_fifo.u_read_sync.stages[6],
        scan_lockup_1_3, ...

A synchronizer's first stage stood before a change of tree in the chain, so its output fed
the lockup latch as well as the second stage. The new chain starts moved the places where a
chain changes trees, and the stitch had kept first stages only off the chain ends. Run 28
kept them off the chain starts, and two of the three went. Run 29 also swapped a first stage
at any segment end with the nearest flop of its segment, by the stitch's rule for a first
stage (a flop fed by a constant, a port or another tree); the check then failed on
``u_read_alive.stages[0]``, which is fed through logic from its own clock's reset
synchronizer. Run 30 keeps every synchronizer flop, found by the wrappers' ``stages``
register, off the chain starts and the segment ends.

Storage written as registers
----------------------------

The release run of commit 685ca9b failed the ``rtl`` check before it compared (release
record). The ingress FIFO's sixteen entries, each written under its own clock gate, and the
line bank's two-entry write queue, whose head and tail have gates of their own, were
unpacked arrays. Read with ``read_slang`` and taken through ``proc``, ``flatten`` and
``memory`` by hand on that commit, the design kept 24 ``$mem_v2`` cells, one for each lane's
FIFO and two for each lane's queue. Release 1.1's commit 877506b, whose queue was packed and
whose FIFO was written under one enable, keeps none after the same steps. Commit 1c74ada gives each FIFO entry a register of its own in the
generate loop, read through a packed vector, and the queue a packed array, as release 1.1 had;
the same steps then leave no memory cell. The crossing rule for the FIFO's words names the
entries' registers (``g_entry[*].word``). On run 32, ``signoff run ... --only rtl,crossings,equiv``
passed: rtl 7 of 7 (733 of 41,413 compare points rest on random cycles, against 883 in
release 1.1), crossings 13 of 13, equiv 6 of 6. The bench and the lockstep bench (3 seeds,
about 52 M compares each, 0 mismatches) passed on that RTL.

What was not run
----------------

Runs 20, 21 and 23 were not measured by the insertion check, and run 20 not for area. The
tree experiments were not taken past the tree stage. The hold census by mode was not run
on these runs.
