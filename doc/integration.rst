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
  at each mode switch (interface, *Status*) and while ``rst_n`` is low, and the egress
  is timed against it.
* ``axi_clk_out`` is core_clk divided by 2 (528 or 371.25 MHz). The AXI4-Lite
  master must be clocked by it, for the same reason.

Both stop low, after a full high phase, and restart with full phases.

Forwarded clocks
----------------

Each forwarded clock leaves its port later than the clock that it follows
reaches the block's registers, because it is taken from a leaf near the port
and passes one more buffer. The port budgets count from the mean arrival at the
registers, so this phase is what a neighbour adds to its own insertion from the
pin. The table gives the rising edge on the final layout of release 1.7 (back-end run 60),
measured by ``make forwarded-clocks`` (``scripts/forwarded_clocks.tcl``) in OpenROAD with the
constraints of each mode and the parasitics extracted
from the routed wires. Each time is counted from the PLL pin that core_clk runs
on (pll_a in mode A, pll_b in mode B), midway between the early and the late
arrival, and the mean leaves out the macros, the clock gates and the divider.

====  ======  ===========  ===========  ===========  ==========  ===============  ===============
Mode  Corner  core_clk at  ``isp_clk``  Phase of     axi_clk at  ``axi_clk_out``  Phase of
              registers,   at its port  ``isp_clk``  registers,  at its port      ``axi_clk_out``
              mean                                   mean
====  ======  ===========  ===========  ===========  ==========  ===============  ===============
A     SS      321.2 ps     398.4 ps     +77.2 ps     371.0 ps    433.9 ps         +62.9 ps
A     TT      240.2 ps     296.3 ps     +56.1 ps     276.8 ps    320.4 ps         +43.7 ps
A     FF      196.2 ps     240.4 ps     +44.2 ps     224.4 ps    256.5 ps         +32.0 ps
B     SS      323.4 ps     400.6 ps     +77.2 ps     373.2 ps    436.1 ps         +62.9 ps
B     TT      241.9 ps     298.0 ps     +56.1 ps     278.5 ps    322.2 ps         +43.7 ps
B     FF      197.5 ps     241.7 ps     +44.2 ps     225.7 ps    257.8 ps         +32.0 ps
====  ======  ===========  ===========  ===========  ==========  ===============  ===============

The two modes share the tree below the root test mux, so the phases are equal in
both. At the ISP and the AXI4-Lite master the later edge adds to the
setup margin of paths from the block and takes the same from their hold margin,
and the other way round for paths into the block. The timing views count every
arc from the PLL pin (see Timing views), so the top can time these paths in
full.

The falling edge is delayed more than the rising edge on the way to the ports,
which stretches the high phase. On release 1.7 the shortest low phase at SS is
456.8 ps of ``isp_clk`` in mode A (657.0 ps in mode B) and 927.2 ps of
``axi_clk_out`` in mode A (1,327.2 ps in mode B); release 1.6 read 456.6, 656.8, 927.9 and
1,327.9 ps. The neighbours' minimum pulse widths must allow it.

In scan shift both ports carry ``scan_clk``, passed by the root test muxes, and
every data port is timed against ``scan_clk``. The phase is taken against
``scan_clk``'s mean arrival at all the block's registers, which is the
reference of the shift budgets.

======  ===============  ===========  ===========  ===============  ===============
Corner  ``scan_clk`` at  ``isp_clk``  Phase of     ``axi_clk_out``  Phase of
        registers, mean  at its port  ``isp_clk``  at its port      ``axi_clk_out``
======  ===============  ===========  ===========  ===============  ===============
SS      422.4 ps         494.5 ps     +72.1 ps     479.5 ps         +57.1 ps
TT      318.6 ps         370.7 ps     +52.2 ps     363.7 ps         +45.1 ps
FF      261.6 ps         302.6 ps     +41.0 ps     299.1 ps         +37.5 ps
======  ===============  ===========  ===========  ===============  ===============

Against release 1.6 (back-end run 57), ``isp_clk`` leaves its port 12.0 ps earlier in mode A at
SS and ``axi_clk_out`` 11.4 ps later, with the tree that the clock stage built on the new
placement: core_clk's registers are clocked 14.2 ps earlier on the mean and axi_clk's 10.4 ps
later. The figures come from ``make forwarded-clocks`` on run 60. The scan shift table moves
between layouts (``axi_clk_out`` at SS 479.5 ps against 472.1 ps on run 57); the cause was not
examined.

Pins and budgets
================

The die of release 1.2 is 307.098 x 220.590 um (releases 1.0 and 1.1: 311.688 x 223.830 um). Every signal pin is a rectangle 0.024 um wide
that reaches 0.084 um into the die from its edge, on M4 on the west and east
edges and on M5 on the north and south edges. The supply pins are straps rather
than edge pins (see Placement and power).

The pin tables in ``doc/pins`` hold one CSV file per edge (``west.csv``,
``east.csv``, ``north.csv``, ``south.csv``). Each row gives a port, its
direction, its layer, the offset of its centre from the south end of the die
(west and east edges) or from its west end (north and south edges), and the
pitch to the previous pin, in um. The receive controller and the ISP must place
their pins to match these tables. ``make pin-tables`` wrote them with
``scripts/pin_table.tcl`` from the layout of back-end run 12, and again from release 1.2's
final layout, whose smaller outline moved every pin along its edge. Each pin keeps its edge,
layer and order, and the neighbours of release 1.1 must take the new tables. The pin check of
``make final-checks`` fails a layout in which a port is missing or not listed,
or in which a pin has another edge, layer or direction than its row or lies more
than 1 nm from its offset. On release 1.2's final layout the pin check passes with all 492
signal ports on their rows.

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
and ``cam_tvalid[c]``. The pitch is 0.960 um or 0.912 um (71 steps), where the pins keep
to the M4 tracks; the tables give each step.

==============================  =====  ==================  ==================
Pins, south to north            Count  First offset (um)   Last offset (um)
==============================  =====  ==================  ==================
camera 7                        28     3.996               29.532
camera 6                        28     30.444              55.980
camera 5                        28     56.892              82.428
camera 4                        28     83.388              108.876
``rx_rst_n``, ``rx_clk``        2      109.836             110.748
camera 3                        28     111.708             137.244
camera 2                        28     138.156             163.692
camera 1                        28     164.604             190.140
camera 0                        28     191.100             216.588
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

The edge carries 44 pins south of the bank array, starting at its south end,
with ``isp_clk`` in the middle of the data. The pitch is 1.056 um, or 1.104 um on 12
steps that keep to the M4 tracks.

==============================================  =====  ==================  ==================
Pins, south to north                            Count  First offset (um)   Last offset (um)
==============================================  =====  ==================  ==================
``isp_tready``                                  1      3.996               3.996
``isp_tvalid``, ``isp_tlast``, ``isp_tuser``    3      5.052               7.212
``isp_tdata[0]`` to ``isp_tdata[18]``           19     8.268               27.516
``isp_clk``                                     1      28.620              28.620
``isp_tdata[19]`` to ``isp_tdata[35]``          17     29.676              46.764
``isp_tdest[0]`` to ``isp_tdest[2]``            3      47.868              49.980
==============================================  =====  ==================  ==================

North and south edges
---------------------

The north edge carries 184 pins west of the bank array, from 3.996 to 82.284 um
at a pitch of 0.432 or 0.384 um. From the west end they are ``ts_clk``,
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
is released synchronously inside the block. No port accepts a transfer while
the logic behind it is in reset. In scan shift ``test_mode`` is 1 and the three
resets must be held high.

``rst_n``
  The assertion is synchronized into the pll_a and pll_b domains. Each side of
  the clock switch then turns its gate off at a core_clk edge after which the
  divider is low, so ``isp_clk`` and ``axi_clk_out`` stop low after a full high
  phase, and a switch in progress is abandoned. Once both gates are off, the
  core and axi reset is asserted and clears the mode bit (mode A) with the
  clocks stopped. ``cam_tready``, ``isp_tvalid``, the AXI4-Lite ready and valid
  outputs and ``axi_irq`` are low, and ``fsync`` is not affected. On release the
  pll_a gate turns on, both clocks restart with full phases in mode A, and the
  core and axi reset synchronizers release 4 core_clk cycles later. The
  AXI4-Lite slave accepts an access at the eighth rising edge of
  ``axi_clk_out`` at the latest, the register file sends the servo and trigger
  settings to the ts side again at their reset values, the FIFOs flush, and
  ``isp_tvalid`` stays low until software sets ``CTRL.run``. The sequence needs
  about 10 pll_b cycles, and the minimum length holds only with both PLL clocks
  running.

``rx_rst_n``
  ``cam_tready`` falls, and each FIFO clears both sides, the core side through a
  synchronizer. Each camera's line in progress is dropped and its open frame
  ends short, so the rows still to be sent carry the stored lines and blank
  lines after them. On release ``cam_tready`` rises once both sides of a FIFO
  are out of reset, and each camera waits for its next start of frame. The
  AXI4-Lite slave, the egress and ``fsync`` are not reset.

``ts_rst_n``
  ``fsync`` goes low, and the schedule, the servo and the trigger generators
  are cleared, with the servo disarmed. The register file sees the reset
  through a synchronizer, clears ``TRIM``, ``SERVO_ERR`` and the armed bit, and
  sets the ``ts_lost`` interrupt bit. A timestamp in flight is dropped. On
  release the register file sends all settings again, and ``fsync`` stays low
  until software arms the servo with a future start time. The AXI4-Lite slave,
  the ingress and the egress are not reset.

Placement and power
===================

The die is 307.10 x 220.59 um and the core 302.78 x 216.27 um inside it, in releases 1.2 and
1.3. Signals use M1 to M7, and M8 and M9 carry power only. The supply pins are the main straps
of the grid. Every M9 strap runs the full height of the die and is a pin over its whole length,
and every M8 strap runs its full width and is a pin at its ends on the west and east edges.
The abstract gives the straps of both layers as pins. The table gives their centres from the
west end (M9) or the south end (M8) of the die; release 1.3's drop-in check compares every
one of these shapes with release 1.2's abstract.

=====  =====  ======  ===========  ========  ========  ====================
Net    Layer  Straps  Direction    Width     Pitch     Centres
=====  =====  ======  ===========  ========  ========  ====================
VDD    M9     7       north-south  1.600 um  43.2 um   15.56 to 274.76 um
VDD    M8     5       east-west    1.600 um  43.2 um   15.56 to 188.36 um
VSS    M9     7       north-south  1.600 um  43.2 um   12.96 to 272.16 um
VSS    M8     5       east-west    1.600 um  43.2 um   12.96 to 185.76 um
=====  =====  ======  ===========  ========  ========  ====================

The specification allows a static IR drop of 3% per rail. The drops of the
chip's grid and of the block's grid add, so the limit is shared between the two
levels. The block's share is its drop from its supply pins to its cells. On the layout of
release 1.7 (back-end run 60) sign-off measured it with ideal supplies at the M9 pin shapes, at
TT with the activity of ``workload_a`` (35.534 mW), in the recording run of run 60. Release 1.6
(run 57) read 1.56% and 1.71% at 35.652 mW, release 1.5 (run 52) 1.56% and 1.72% at 35.457 mW, run 49 1.86% and 1.94%, release 1.3 1.92% and 2.18%
at 35.08 mW, release 1.2 1.90% and 2.23% at 35.10 mW, and release 1.1 2.56% and 2.67% at
46.46 mW.

=====  ===============  ================  ============================================
Rail   Block's drop     Left to the chip  Worst point
=====  ===============  ================  ============================================
VDD    1.56% (10.9 mV)  1.44% (10.1 mV)   225.18, 213.03 um (a clock tree leaf buffer)
VSS    1.67% (11.7 mV)  1.33% (9.3 mV)    227.12, 217.62 um (an egress pipeline register)
=====  ===============  ================  ============================================

The millivolts are of the 0.7 V TT supply. The chip's grid may drop at most the
figures of the third column from its supply to the block's pins, at this power.
The drop is an estimate, because each macro's power is its Liberty power plus
the specification's 3.0 mW per line bank and 1.0 mW per store bank.
The worst points lie in the top rows at the north-east, among the egress pipeline's
registers, the rows farthest from an M8 pair. Centring the M8 straps to bring them nearer
moves every M8 supply pin, so releases 1.3 to 1.7 keep release 1.2's M8 and M9 straps. The
core straps end 1 um from the macros, so that every standard cell rail reaches a via up to the
straps within one M5 pitch (10.8 um) of each end (specification, *Power grid and routing*).

Neighbours
==========

Each neighbour's budgets are given under Pins and budgets, and its pin order in
the pin tables. The list below adds what the block expects of each beyond them.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Neighbour
     - Clock and reset
     - Expected of it
   * - Receive controller, west
     - Drives ``rx_clk`` and ``rx_rst_n``
     - Holds each camera's beat while ``cam_tready[c]`` is low, as AXI4-Stream
       requires. Places its pins by ``west.csv``.
   * - ISP, east
     - Clocked by ``isp_clk``
     - Takes a beat at every rising edge of ``isp_clk`` at which ``isp_tvalid``
       is high, whatever ``isp_tready`` is. Its skid buffer takes at least 8
       beats at and after the first edge at which ``isp_tready`` is low, of
       which the block sends at most 6. Expects ``isp_clk`` to stop at a mode
       switch and while ``rst_n`` is low. Places its pins by ``east.csv``.
   * - AXI4-Lite master, north
     - Clocked by ``axi_clk_out``
     - Expects ``axi_clk_out`` to stop at a mode switch and while ``rst_n`` is
       low. After ``rst_n`` its first access is accepted at the eighth rising
       edge of ``axi_clk_out`` at the latest, and an earlier one waits. Takes
       ``axi_irq`` as a level.
   * - Time base, north
     - Drives ``ts_clk`` and ``ts_rst_n``
     - Gives ``ts_time`` in ns on ``ts_clk``, free running. A step forward that
       leaves a trigger a frame period or more late disarms the servo, and
       software must arm it again. Once every trigger has fired after the
       arm, every step of two periods plus ``TRIM_LIMIT`` or more does.
   * - PLL, southwest
     - Drives ``pll_a`` and ``pll_b``
     - Keeps both clocks running in every functional mode and while ``rst_n``
       is low, since the switch and the reset sequence run on both.
   * - Test controller, southwest
     - Drives ``scan_clk`` in shift
     - Holds ``test_mode`` and ``scan_en`` at 0 in the functional modes. In
       shift sets both to 1, holds ``rst_n``, ``rx_rst_n`` and ``ts_rst_n``
       high, and shifts 16 chains from ``scan_in`` to ``scan_out``.

Hand-off
========

The block ships as release 1.7, back-end run 60: release 1.5 with the merger's per-camera hold
counts in line times of the sensor timing, on release 1.3's die, core, pins, supply straps and spare plan; its core M5 straps end
1 um from the macros, inside the rows' halo, as release 1.5's do. ``make handoff`` builds the views of the block from that
layout into ``build/flow/handoff/`` and checks them, and ``make handoff-commit`` copies the
abstract and the timing views into the committed folder ``handoff/``, where sign-off compares
them with the ones just built. The views of releases 1.0 to 1.5 are at their release
commits, and those of release 1.6, which was not signed off, at commit 5058397, and ``make release-1.0`` to ``make release-1.4`` build releases 1.0 to 1.4 again.

Release 1.7 drops in for releases 1.6, 1.5, 1.4, 1.3 and 1.2, whose abstracts are equal. The hand-off
checks compare its abstract with release 1.2's from the history (``scripts/dropin_check.py``): the size, class and site, every pin with
its direction and use, and every signal and supply pin shape, exactly. The obstructions are not
compared, since they follow the new routing inside the die. The pin tables are unchanged, and
every final layout is checked against them. Release 1.2 had moved every pin along its edge
against release 1.1, so a top built on release 1.1's views must take the newer abstract and
pin tables.

Spare cells
===========

Release 1.7 carries 58 spare groups for metal-only changes, 928 cells in all (134.5 um2). Every
group stands in one row and holds two NAND2x1, two NOR2x1, two INVx2, a BUFx4f, an AOI21x1, an
OAI21x1, an AO22x1 (a 2:1 mux with an inverter on its select), an XOR2x1, two SDFHx1 flops, a
DFFASRHQNx1 flop with asynchronous set and reset, and a TIELOx1 and a TIEHIx1, all RVT. Each
group's tie cells hold its inputs (the reset flop's set and reset high, every other input low),
its outputs are open, and its flops have their clocks tied low, so no spare switches, is timed
or is on a scan chain. ``doc/spares.csv`` is the spare map: one line per cell with its group,
the unit that the group serves, its kind, master, origin and orientation, written by ``make
spare-map`` (``scripts/spare_map.py``) from run 60's final layout.

====================  ======  ==============================================================
Unit                  Groups  Where
====================  ======  ==============================================================
Camera lanes          17      west region, the line bank channels and their bottoms
Trigger generators    7       north part of the west region
Register file         7       north part of the west region
Genlock servo         6       north part of the west region
Row merger            3       south band and the egress at the east
Embedded store        2       next to the store banks
Time base bridge      1       north part of the west region
Clock and reset       1       west region, outside the 20 um square at the southwest corner
Reach groups          14      on the registers that were farthest from the other groups
====================  ======  ==============================================================

Every register lies within 30 um (Manhattan) of a spare of each kind (26.8 um at most on run
51), which the spare check holds on every final layout. The units' groups stand near their
units' registers, moved from their k-means centres towards the gaps between units
(specification, *Placement* of the spare groups). A fix inside the clock switch is not a
metal-only change, because a spare clocked from a pll net moves the root phase; the
specification says how a change uses the spares, their clocks and the scan chains.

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
  PLL pin is given under Forwarded clocks, and the view check writes the layout
  tool's own figure (the lines that begin with ``forwarded`` in
  ``build/flow/handoff_work/checks/figures.*.txt``).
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
