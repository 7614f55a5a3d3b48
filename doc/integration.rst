=================================
Capture aligner integration notes
=================================

The capture aligner is one hard block, placed between the camera receive
controller to its west and the ISP to its east, with the AXI4-Lite master and
the time base to its north and the PLL at its southwest corner. Its ports and
registers are specified in the *Capture aligner interface*, and its floorplan
and clocking in the *Capture aligner specification*.

Clocks
======

==============  ===========================  ==================================================
Port            Clock to provide             Note
==============  ===========================  ==================================================
``pll_a``       1.056 GHz (0.947 ns)         Must also run while ``rst_n`` is low
``pll_b``       742.5 MHz (1.347 ns)         Must also run while ``rst_n`` is low
``rx_clk``      250 MHz (4.0 ns)             From the receive controller, asynchronous
``ts_clk``      125 MHz (8.0 ns)             From the time base, asynchronous
``scan_clk``    100 MHz (10.0 ns)            Scan shift only
==============  ===========================  ==================================================

The block selects pll_a (mode A) or pll_b (mode B) itself, through ``CTRL.mode``.
It forwards two clocks from leaves of its trees:

* ``isp_clk`` is core_clk. The ISP must be clocked by it, because core_clk stops
  for 3 to 5 ns at each mode switch and while ``rst_n`` is low, and the egress
  is timed against it.
* ``axi_clk_out`` is core_clk divided by 2 (528 or 371.25 MHz). The AXI4-Lite
  master must be clocked by it, for the same reason.

Both stop low, after a full high phase, and restart with full phases.

Pins and budgets
================

The die is 311.688 x 223.830 um. Every signal pin is a rectangle 0.024 um wide
that reaches 0.084 um into the die from its edge, on M4 on the west and east
edges and on M5 on the north and south edges. The supply pins are not edge pins
(see Placement and power).

The pin tables in ``doc/pins`` hold one CSV file per edge (``west.csv``,
``east.csv``, ``north.csv``, ``south.csv``). Each row gives a port, its
direction, its layer, the offset of its centre from the south end of the die
(west and east edges) or from its west end (north and south edges), and the
pitch to the previous pin, in um. The receive controller and the ISP must place
their pins to match these tables. ``make pin-tables`` wrote them with
``scripts/pin_table.tcl`` from the final layout of back-end run 12. The pin
check of ``make final-checks`` fails a layout in which a port is missing or not
listed, or in which a pin has another edge, layer or direction than its row or
lies more than 1 nm from its offset.

Each budget is the delay outside the block against the clock of the port, taken
at the clock's mean arrival at the block's registers. Minimum delays are 0.
Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output drives 4 fF. In
scan shift every data port has 4.0 ns both ways against ``scan_clk``.

West edge, receive controller
-----------------------------

The camera ports are timed on ``rx_clk``, with the same budgets in modes A and B.

===================================================================  ========  ===========  ============
Ports                                                                Clock     Input delay  Output delay
===================================================================  ========  ===========  ============
``cam_tdata``, ``cam_tvalid``, ``cam_tuser``, ``cam_tlast``          rx_clk    1.8 ns
``cam_tready``                                                       rx_clk                 1.8 ns
===================================================================  ========  ===========  ============

The edge carries 226 pins. The cameras are placed in order from north to south,
and ``rx_rst_n`` and ``rx_clk`` lie between cameras 4 and 3. The 28 pins of
camera c run from south to north as ``cam_tdata[24c+23]`` down to
``cam_tdata[24c]``, then ``cam_tready[c]``, ``cam_tlast[c]``, ``cam_tuser[c]``
and ``cam_tvalid[c]``. The pitch is 0.960 um, except that the steps up to
``cam_tdata[157]``, ``cam_tdata[101]`` and ``cam_tdata[48]`` are 0.912 um, where
the pins keep to the M4 tracks.

==============================  =====  ==================  ==================
Pins, south to north            Count  First offset (um)   Last offset (um)
==============================  =====  ==================  ==================
camera 7                        28     3.996               29.916
camera 6                        28     30.876              56.748
camera 5                        28     57.708              83.628
camera 4                        28     84.588              110.460
``rx_rst_n``, ``rx_clk``        2      111.420             112.380
camera 3                        28     113.340             139.260
camera 2                        28     140.220             166.092
camera 1                        28     167.052             192.972
camera 0                        28     193.932             219.852
==============================  =====  ==================  ==================

East edge, ISP
--------------

The ISP ports are timed on ``isp_clk``, and the ISP must be clocked by it.

==========================================================================  ============  ========  ========
Ports                                                                       Budget        Mode A    Mode B
==========================================================================  ============  ========  ========
``isp_tready``                                                              input delay   379 ps    539 ps
``isp_tdata``, ``isp_tvalid``, ``isp_tlast``, ``isp_tuser``, ``isp_tdest``  output delay  426 ps    606 ps
==========================================================================  ============  ========  ========

The ISP must accept a beat at every ``isp_clk`` edge at which ``isp_tvalid`` is
high, and its skid buffer must hold at least 8 beats after it lowers
``isp_tready``. The block sends at most 6.

The edge carries 44 pins south of the bank array, starting at its south end,
with ``isp_clk`` in the middle of the data. The pitch is 1.152 um, except that
the steps up to ``isp_tdata[1]``, ``[7]``, ``[14]``, ``[20]``, ``[26]`` and
``[33]`` are 1.104 um.

==============================================  =====  ==================  ==================
Pins, south to north                            Count  First offset (um)   Last offset (um)
==============================================  =====  ==================  ==================
``isp_tready``                                  1      3.996               3.996
``isp_tvalid``, ``isp_tlast``, ``isp_tuser``    3      5.148               7.452
``isp_tdata[0]`` to ``isp_tdata[18]``           19     8.604               29.196
``isp_clk``                                     1      30.348              30.348
``isp_tdata[19]`` to ``isp_tdata[35]``          17     31.500              49.788
``isp_tdest[0]`` to ``isp_tdest[2]``            3      50.940              53.244
==============================================  =====  ==================  ==================

North and south edges
---------------------

The north edge carries 184 pins west of the bank array, from 3.996 to 86.892 um
at a pitch of 0.432 or 0.480 um. From the west end they are ``ts_clk``,
``ts_rst_n``, ``ts_time[0]`` to ``ts_time[63]``, ``fsync[0]`` to ``fsync[7]``,
``axi_clk_out``, ``axi_irq``, and the AXI4-Lite channels in the order AW, W, B,
AR, R, each with its ports in name order. The south edge carries 38 pins at its
west end, from 3.996 to 39.516 um at a pitch of 0.960 um: ``pll_a``, ``pll_b``,
``scan_clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to
``scan_in[15]`` and ``scan_out[0]`` to ``scan_out[15]``.

=========================  ============  =========================  =========================
Ports                      Clock         Input delay (A / B)        Output delay (A / B)
=========================  ============  =========================  =========================
``axi_*``                  axi_clk_out   947 / 1,347 ps             947 / 1,347 ps
``ts_time``                ts_clk        3.2 ns
``fsync``                  ts_clk                                   4.4 ns
``scan_in``, ``scan_out``  core_clk      378.8 / 538.8 ps           378.8 / 538.8 ps
=========================  ============  =========================  =========================

The resets are asynchronous and are taken only through synchronizers, so they
have no budget. ``test_mode`` and ``scan_en`` are held at 0 in the functional
modes.

Resets
======

===============  ======================================  =============================================
Reset            Minimum low time                        Scope
===============  ======================================  =============================================
``rst_n``        32 pll_b cycles (43.1 ns)               core, AXI4-Lite and clock switch
``rx_rst_n``     8 rx_clk cycles (32 ns)                 camera ingress
``ts_rst_n``     8 ts_clk cycles (64 ns)                 servo and FSYNC
===============  ======================================  =============================================

All are active low and may be asserted at any time, alone or together. Each
is released synchronously inside the block. In scan shift ``test_mode`` is 1
and the three resets must be held high.

Placement and power
===================

The core is 307.4 x 219.5 um inside the die. Signals use M1 to M7. M8 and M9
carry power, and the supply pins (VDD, VSS) are on M9. The block holds its own
static IR drop to 3% per rail from those pins. The chip's drop up to the pins
adds to it.

Hand-off
========

``make handoff`` builds the views of the block from the final layout of
``make final``, from a clean checkout, into ``build/flow/handoff/``, and checks
them. ``make handoff-commit`` copies the abstract and the timing views into the
committed folder ``handoff/``, where sign-off compares them with the ones just
built. The pin tables are committed with the design rather than built, and every
final layout is checked against them.

=====================================  ==============================================================
File                                   Contents
=====================================  ==============================================================
``capture_aligner.gds``                Merged GDS
``capture_aligner.lef``                Abstract: the signal pins, M1 to M7 obstructed over the die,
                                       and the VDD and VSS straps on M8 and M9 as pins
``capture_aligner.MODE.CORNER.lib``    Timing view of one mode at the SS or FF corner
``capture_aligner.v``                  Routed gate netlist without taps, decaps and fillers
``capture_aligner.physical.v``         Routed gate netlist with them
``capture_aligner.CORNER.spef``        Parasitics extracted from the routed layout
``capture_aligner.odb``                Routed database
``constraints/MODE.sdc``               Constraints of each mode as the block is timed after the
                                       clock tree, beside their sources in ``constraints/source/``
``switching/``                         Report and logs of the switching simulation on the final
                                       netlist
=====================================  ==============================================================

The kit has one set of extraction rules, so the SPEF files of the two corners are
equal. The written constraints fix the reference register of each port budget,
and name the driving cell without its library, so that either corner can read
them.

Timing views
------------

Each timing view holds one mode at one corner. It is written from the routed
layout with its extracted parasitics and from the mode's written constraints
without their driving cells. Every arc counts from the clock port that its clock
comes from, which is pll_a or pll_b for core_clk, axi_clk and isp_clk. Clock
uncertainty is left out. Setup and hold arcs include the block's derates, and
delay arcs do not, because the top derates them as it derates a cell.

The top must handle three cases itself:

* The AXI4-Lite arcs count from the PLL edge that starts an axi_clk cycle, which
  is every second edge. Paths between them and the AXI4-Lite master take the
  axi_clk period.
* In modes A and B the views have no arc to ``axi_clk_out``. Its latency from the
  PLL pin is in the block's own timing that the view check writes (the lines that
  begin with ``forwarded`` in ``build/flow/handoff_work/checks/figures.*.txt``).
* The views hold the recovery checks of ``rst_n``, ``rx_rst_n`` and ``ts_rst_n``,
  but not their bound of one pll_a period, which the top must keep.

The line banks (``fakeram7_2048x39``) and the store banks (``fakeram_256x64``) have
a typical-only Liberty view, which the block reads at every corner with a 10%
derate, and the block's own sign-off of its paths to and from the banks rests on
that view. No port arc of the timing views reaches a bank, because every bank pin
meets registers only, so none of the views' arcs rests on it. The header of each
view says so, and would name the ports whose arcs reach a bank.

Checks of the views
-------------------

``make handoff`` runs two checks, and sees each of them fail on a spoiled copy of
a view (``tests/cases/abstract_spoiled.tcl`` and ``tests/cases/view_spoiled.tcl``).

* The abstract check compares every signal pin of the abstract with the final
  DEF in direction, layer, edge, offset and shape, the supply pins with the DEF's
  supply pins and straps on M8 and M9, and the obstructions with the die (M1 to
  M7 covered, M8 and M9 free).
* The view check times the block in the layout tool, from the routed database
  with the corner's SPEF and the mode's written constraints, each port against
  each clock in turn, and compares every setup, hold, clock-to-output and
  forwarded clock arc of the view with it. They must agree within 3 ps.
