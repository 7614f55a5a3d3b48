Second back-end pass
====================

The first full sign-off (see the first full pass record) left a hold miss at an
input port, slew misses at hold buffers, unbuffered ports, chains ending on
rx_clk and ts_clk flops, and core_clk insertion and skew over their limits.
Runs 6 to 9 took these on. All used 6 threads and the RTL before the root mux
change of commit b461584.

Clock tree
----------

On the run 5 layout the SRAM clock path read: root mux at 105 ps, seven tree
levels to a leaf buffer at 256 ps, then the bank clock gate (ICGx2 into 25 fF
of SRAM clock pin, 148 ps slew) 78 ps, so the SRAM clock pins came at 334 to
364 ps while the registers spread from 252 to 300 ps. Each bank gate had been
balanced as a leaf, and its own delay came on top. The gate now moves to the
net that feeds its leaf buffer once the tree is built, and is an ICGx8DC (33 ps
into 25 fF at SS, against 76 for ICGx2 and 52 for ICGx4).

=====================  ==========  ==========  ========
At SS, extracted       Run 5       Run 7, 9    Limit
=====================  ==========  ==========  ========
core_clk insertion     363.8 ps    287.3 ps    350 ps
core_clk skew          124.5 ps    49.4 ps     80 ps
axi_clk insertion      321.4 ps    317.4 ps    420 ps
axi_clk skew           15.4 ps     17.8 ps     80 ps
=====================  ==========  ==========  ========

The figures are from ``scripts/clock_tree_check.tcl``; at TT core_clk reads
211.8 ps and 37.4 ps, at FF 168.6 ps and 30.8 ps.

Scan chains
-----------

The chains had been cut from one order of all scan cells sorted by clock tree,
so chains 10 to 15 ended on rx_clk and ts_clk flops, and sign-off found
unlisted crossings to scan_out[10..15]. Each chain now takes its share of the
rx_clk, ts_clk and axi_clk flops first and its share of the core_clk flops
last, and ends on a core_clk flop that is no synchronizer's first stage. A
first try that sorted the other trees by name stepped from axi_clk to rx_clk in
chain 4, and that scan input missed setup by 701 ps after the tree; the order
rx, ts, axi, core is now a setting. 16 chains of 848 to 849 cells, 18 lockup
latches.

Ports, hold and slew
--------------------

The flow had never buffered its ports. It now runs buffer_ports with BUFx2
(its default choice was HB1xp67 SLVT), inserts a buffer on each input under
case analysis, and keeps the port buffers from later repair. Hold is repaired
to 30 ps on global routes, since the extracted layout lost 16 to 19 ps at FF,
and input-port endpoints to 45 ps, since sign-off reads port hold about 13 ps
worse than the flow (it picks the budget's reference register per corner).
That took about 12,000 hold buffers and 1,865 more at the inputs, and the
layout grew to about 90,000 cells. repair_design behind the hold repair removed
the weak hold buffers in front of the store bank.

=============  ==============  ==============  ==============
Scene          Run 7 setup     Run 9 setup     Run 9 hold
=============  ==============  ==============  ==============
func_a SS      +12.2 ps        +17.8 ps        +58.9 ps
func_a FF      +248.8 ps       +247.5 ps       +17.6 ps
func_b SS      +205.1 ps       +170.5 ps       +58.9 ps
shift SS       +205.1 ps       +170.5 ps       +58.9 ps
shift FF       +526.1 ps       +504.3 ps       +17.6 ps
=============  ==============  ==============  ==============

Flow figures on extracted wires; TNS 0 in every scene; router violations and
antenna faults 0 in both runs.

Sign-off
--------

The whole sign-off on run 7 (with the configuration as it stood before commit
6a8daeb) passed every hold item and port_buffers, and the unlisted crossings
were gone. Its electrical check failed on 56 slew pins, all on the scan
enable's tree: the repair after the tree had sized that tree down (a BUFx5
became an HB1xp67), since the enable is held by case analysis in every mode and
the timer sees only slack there. Run 9 keeps the scan_en and test_mode trees
as built. A partial sign-off on run 9 (electrical and slack) gave:

::

    fail slew/func_a/SS: 11 pins over; worst g_cam[0].u_lane.u_line_bank.queue_word[25]/SE 0.3783 ns (at most 0.32)
    fail hold/shift/FF: -0.015198 ns, isp_tready to u_row_merger.u_burst_scheduler.tready_q/D; 1 of 27380 endpoints

The enable's tree, built on placement estimates, is still too weak once routed,
and no later repair looks at it. The isp_tready hold miss in shift is new in
run 9; the flow read +17.6 ps there, so sign-off's reference register for this
port's shift budget differs from the flow's by over 30 ps. Neither is fixed.
The DRC markers of run 5 came from SRAM pin shapes that the GDS merge no longer
keeps; both GDS files now hold the macros empty, but a DRC run with a result
on them has not been seen.
