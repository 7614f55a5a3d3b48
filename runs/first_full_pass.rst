First full pass to a routed database
====================================

The placed design of the trial netlist (FIFO depth 8) was taken through the
clock tree, repair, routing, fill and GDS in five runs, and the whole sign-off
was run once on the fifth. All runs used 6 threads and repaired the six scenes
(func_a, func_b and shift at SS and FF) together.

Runs
----

=====  ================  =========================  ==========  ==========  ===========
Run    Stage reached     func_a setup SS (ps)       Hold (ps)   Router      Cells
=====  ================  =========================  ==========  ==========  ===========
1      clock tree        -416.1                     +5.7        not run     74,437
2      clock tree        +11.6                      +14.5       not run     76,126
3      detailed route    not timed                  not timed   1 marker    79,282
4      detailed route    +15.1 (ideal port clocks)  +12.2       0           79,282
5      GDS               +22.4 (+31 at sign-off)    -6 at FF    0           79,751
=====  ================  =========================  ==========  ==========  ===========

Run 1 missed func_a by 636.9 ps after the tree, 854 ps of it clock skew from
``u_axi_regs.frame_height[0]`` (axi_clk) to a parser register (core_clk).
axi_clk reached its registers at 1,220 ps against 366 ps for core_clk. The
divider flop had been balanced as a core leaf, and placement's repair had
buffered its output out to distant readers, so the axi mux at the corner was
fed after a 200 um detour. The switch flops were balanced to the core leaves
while their gates' clock pins sat at 34 ps. For run 2 the axi mux got its own
LVT inverter from the divider, and the divider's clock pin, the switch flops'
clock pins and the SRAM clock pins were taken off before the tree and hung back
on after it. Hold buffers fell from 5,431 to 2,198, and func_a met after repair.

Run 3 left one M4 spacing marker between the two store banks, which stood edge
to edge. A pin of the lower bank lies 48 nm above its edge, within spacing of
the upper bank's M4 obstruction. The store banks now stand 2 um apart. Run 4
routed clean, but its repair had read the modes before the scenes existed, so
its port delays had no reference pin. Run 5 read the modes again after
defining the scenes, and placed decaps and fill before the detailed route,
which cut the filler count from 880,000 to 136,000.

The router does not keep the trunk's double-width rule on this kit (DRT-9973):
5,907 um of rule wire was written at least width without the extra spacing, so
the planned trunk rule is not in the layout.

Sign-off on run 5
-----------------

35 minutes, 12 GB. Verdict SIGNOFF FAIL. Passed: lock, design, size, equiv,
rtl, placement, macros, grid, routing (0 violations), lvs, corners,
parasitics, clocks, sdc, constrained, exceptions.

===========  ===================================================================
Check        Report line
===========  ===================================================================
slack        hold/shift/FF: -0.005947 ns, scan_in[9] to
             g_cam[1].u_lane.u_line_bank.queue_word[60]/SI
electrical   slew at SS: 32 pins over, worst hold9676/Y 0.4442 ns (at most
             0.32), hold buffers in front of store bank 0
electrical   port_buffers: 89 ports meet logic with no buffer
drc          rule/M4.S.2: 98 markers on the SRAM pin columns
structure    3 lockup latches, the constant axi_bresp and axi_rresp and the
             ignored address bits 1:0 not listed
crossings    5 unlisted crossings to scan_out[10..15]; two entries matched
             nothing
bench        the testbench did not build from the committed design.json, so
             coverage, mutants, gatesim, power, ir and goals were not judged
===========  ===================================================================

Slack at sign-off (ns): setup func_a 0.031 (SS), 0.170 (TT), 0.242 (FF);
func_b 0.257, 0.410, 0.482; shift 0.257, 0.435, 0.537. Hold func_a and func_b
0.028, 0.020, 0.006; shift 0.015, 0.004, -0.006. 71,208 placed cells, 9,813
um2 of cells, 57.1% utilization, 492 mm of wire.

The DRC markers came from the SRAMs' LEF pin shapes, which the GDS merge kept
in cells that the kit leaves without a layout; the merge now clears those
cells. The structure and crossing entries were corrected in the configuration
(commit 6a8daeb), and the stitch is being changed so that every chain ends on
a core_clk flop.

The own checks on this layout (``make final-checks``) gave, at SS in func_a:
core_clk insertion 363.8 ps (limit 350) and skew 124.5 ps (limit 80), set by
the ten SRAM clock pins behind their bank gates; axi_clk 321.4 ps and 15.4 ps;
the phase left at the root test mux by pll_a 458.25 ps (466.05 at TT, 468.41
at FF) against 473 ps; SLVT 2.3%; 16 chains of 847 and 848.

One later make call without the pinned thread count rebuilt the layout at 8
threads while this sign-off ran. The DEF and database came out the same size,
and LVS passed against the earlier GDS, but the two were not compared byte for
byte.
