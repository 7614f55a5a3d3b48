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

Port budgets
============

Each budget is the delay outside the block, against the clock of the port, in
the mode given. Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each
output drives 4 fF.

=================  ======================  =========================  =========================
Ports              Clock                   Input delay (A / B)        Output delay (A / B)
=================  ======================  =========================  =========================
``cam_*``          rx_clk                  1.8 ns                     1.8 ns
``isp_*``          isp_clk                 379 / 539 ps               426 / 606 ps
``axi_*``          axi_clk_out             947 / 1,347 ps             947 / 1,347 ps
``ts_time``        ts_clk                  3.2 ns
``fsync``          ts_clk                                             4.4 ns
scan ports         scan_clk (shift)        4.0 ns                     4.0 ns
=================  ======================  =========================  =========================

The ISP must accept a beat at every ``isp_clk`` edge at which ``isp_tvalid`` is
high, and its skid buffer must hold at least 8 beats after it lowers
``isp_tready``. The block sends at most 6.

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

The block is about 308 x 220 um. The camera ports are on the west edge, the
ISP ports on the east edge south of the bank array, the AXI4-Lite, time base
and FSYNC ports on the north edge west of the array, and ``pll_a``, ``pll_b``
and ``scan_clk`` on the south edge at the southwest corner, followed by the
other south pins. Signals use M1 to M7. M8 and M9 carry power, and the supply
pins (VDD, VSS) are on M9. The block holds its own static IR drop to 3% per rail
from those pins. The chip's drop up to the pins adds to it.

Hand-off
========

The Makefile builds these views from a clean checkout, as the README describes:

* GDS and LEF of the block,
* Liberty timing views at the slow and fast corners,
* the routed gate netlist and its SPEF,
* the constraints of the three modes (``func_a``, ``func_b``, ``shift``),
* the routed database,
* the switching simulation,
* the pin orders for the receive controller and the ISP.
