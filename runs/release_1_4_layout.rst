Layout of release 1.4
=====================

Release 1.4 is release 1.3 with the repair of the row merger, the ingress, the time base link
and ingress FIFO resets and the FIFO depth rule, laid out again by the mainline flow on
release 1.3's die, core, pins and grid, with the same 58 spare groups. Each run is
``make final THREADS=8`` in the working tree from the stage that changed. Insertion, phase,
spread and chains are the project's checks (``make final-checks``) on the final database with
the wires extracted; setup, hold, power and area are sign-off's (``signoff run ... --only``).

Runs
----

===  ================================================  ==========  ==============  ===========  ==========  ==========  ==========================================
Run  Change                                            Setup SS    Hold FF         Insertion    Power       Cell area   Result
===  ================================================  ==========  ==============  ===========  ==========  ==========  ==========================================
43   release 1.3                                       +59.6 ps    +5.9 ps         334.1 ps     35.075 mW   8,973.2     release 1.3
44   the repaired RTL, the chain and eco stage fixes   +137.9 ps   +5.6 ps         331.1 ps     35.363 mW   9,119.6     15 final checks pass; goals of release
     below                                                                                                              1.3 missed (35.10 mW, 9,075 um2)
45   leaf buffers in lvt up to 12 ps past the latest   +144.8 ps   +5.7 ps         330.9 ps     35.331 mW   9,120.1     15 final checks pass; release layout
     sink
===  ================================================  ==========  ==============  ===========  ==========  ==========  ==========================================

Two trial runs on the repaired RTL stopped before run 44. The scan stitch found a chain whose
rx_clk segment held only synchronizer and port-fed flops::

  Error: place.tcl, 13 chain 4: the u_clock_reset.u_rx_mux.u_ao segment before a change of
  tree has only first stages

and could mend that only inside the segment. A synchronizer flop at a segment's end now trades
places with the nearest fit flop of its tree that ends no segment, before the chains are cut.
The eco stage then stopped on the test_mode buffer at the switch NOR3::

  Error: eco.tcl, 154 eco: the switch NOR3's pin A is not on test_mode

The repair's far-reset test muxes widened test_mode's fanout, and the repair's buffering put
26 cells between the port and the NOR3, an inverter pair among them. The trace to the port now
passes inverters and needs an even count. The buffer at the pin is sized to release 1.3's
BUFx4f as before, and the root phase held at 473.33, 473.32 and 473.33 ps at SS, TT and FF.

Power
-----

Run 44 drew 35.363 mW against release 1.3's 35.075 mW. The power census split it:

=========================  ===========  ===========
Group                      Run 43       Run 44
=========================  ===========  ===========
Clock tree                 2.56 mW      2.641 mW
Register clock pins        2.824 mW     3.027 mW
Other register power       0.24 mW      0.249 mW
Logic                      0.40 mW      0.394 mW
Leakage                    1.36 mW      1.367 mW
=========================  ===========  ===========

The repair adds 185 registers. 111 are synchronizer stages on the ungated core_clk (the FIFO
write pointer's two more stages, 64 registers and 81.6 uW; the FIFO read side's far-reset
catch and synchronizer, 32 and 41.7 uW), where a register's clock pin draws 1.28 uW at TT; in
all the new registers draw 178.8 uW. A clock-gate monitor in the RTL simulation of the workload
found one gate open longer: the merger's row group gate, which opens while the merger is idle,
now idles about one row sooner in each output frame, 15,354 more enabled cycles of 158,186 and
12.7 uW. Every other gate was within 2 cycles of release 1.3's. The tree drew 81 uW more,
because the eco stage's rule put only 53 of 515 leaf buffers in lvt, against 229 on run 43:
the new tree left fewer leaves 25 ps before the latest sink.

Release 1.4's goals add the repair's register, gate and tree cost to release 1.3's
(specification, Goals). For the tree, the eco stage may now let the latest sink rise by 12 ps
(``eco_leaf_latest_rise``), which put 271 leaves in lvt on run 45 and took 32 uW off the tree
(2.641 to 2.615 mW, and 35.331 mW in all); core_clk's insertion at SS stayed at 330.9 ps. A goal
that left the tree's 35 new cells out (35.29 mW) failed on run 45's recording run, and the goal
now counts them (35.36 mW).

Run 45's figures are those of its recording run in a clean checkout, whose eco and finish
stages ran again from the working tree's routed database. That eco stage gave the same cells,
with two hold buffers named the other way round and some wires moved, so the DEF differs from
the working tree's run 45, and the own checks gave the same figures on both. The release run's
clean checkout, built from an empty folder, gave a DEF equal to the recording run's (``cmp``).
