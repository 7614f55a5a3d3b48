Power, cells and density of release 1.1
=======================================

Every figure below comes from release 1.1 (commit 877506b), that is the ECO layout signed off
by ``signoff/capture_aligner_eco.toml``: its final database, its extracted TT parasitics, its
port loads and the switching activity of its ``workload_a`` run. Sign-off gives that layout
46.457 mW at TT, 9,661.0 um2 of standard cells and 69,015 placed cells.

Runs
----

The three targets were run with ``ANALYSIS_SIGNOFF``, ``ANALYSIS_DB`` and ``ANALYSIS_TREE_DB``
set to release 1.1's rebuilt sign-off folder, ECO database and clock-tree database
(``make release-1.1`` places them under ``build/release_1_1/src/build``, the default)::

  make power-groups cell-classes density-map THREADS=4 ANALYSIS_SIGNOFF=... ANALYSIS_DB=... ANALYSIS_TREE_DB=...

``scripts/power_groups.tcl`` reads the kit's TT libraries, the sign-off folder's macro views,
database, TT parasitics, port loads and activity, as sign-off's own power run does, and writes
the power of every instance. It then holds every non-clock pin of every register still (the
duty is kept) and takes the registers' power again, so that the clock pin's share is known.
Last, it reads the mode's constraints to find the cells whose outputs carry a clock.
``scripts/power_groups_table.py`` sums the table by group and by unit and holds the total to
sign-off's. ``scripts/cell_classes.py`` classes the cells of the final DEF with the kit LEF
sizes, and takes the hold cells' modes from the hold census (``scripts/hold_census.tcl``) of
the ECO database with extracted parasitics and of the tree database with placement parasitics.
``scripts/density_map.py`` bins the placed cells.

::

  power: 279014 pins, 0 without activity
  power: 108552 register pins held still
  power: 13590 registers, 1151 cells on clock nets
  PASS power_total: 20.457 mW without the adder against sign-off's 46.457 - 26.000 = 20.457 mW (0.00%, at most 1%)
  PASS cell_area: 9661.0 um2 against sign-off's 9661.0 um2 (0.00%, at most 0.5%)
  density: 32 x 23 bins of 10 um

Each check was seen to fail once. With 2,000 activity entries taken out of the activity file,
the power script stopped with "2000 pins have no activity" and exit 1. With the activity file
missing, it stopped with "POWER_ACTIVITY: ... cannot be read". With a report that gave
9,000 um2 and 48.000 mW, both table writers printed FAIL and exited 1.

Power by group
--------------

TT, ``workload_a``, mW. Leakage is one row for every cell and macro. The locked adder is
3.0 mW for each line bank and 1.0 mW for each store bank
(``signoff/capture_aligner.limits.toml``), and sign-off's macro figure is the adder plus the
macros' Liberty power.

=======================================  ======  ======
Group                                    Cells   mW
=======================================  ======  ======
Macros, Liberty (dynamic)                10      1.680
Macros, locked adder                     10      26.000
Clock tree                               458     5.543
Read data behind the macros              688     0.006
Register clock pins                      13,590  11.178
Other register power                     13,590  0.207
Logic                                    54,279  0.517
Leakage, all cells and macros            69,025  1.325
Total                                            46.457
=======================================  ======  ======

The clock tree is every buffer, inverter, clock gate and clock mux reached from a clock port
before a register or macro. Registers here include the 18 scan lockup latches. Register clock
pins carry 98% of the register power. The clock tree and the register clock pins together are
16.7 mW of the 20.5 mW that the Liberty views give. The rest of the register power and all
logic come to 0.72 mW.

The macro views give ``clk`` to ``dout`` as a combinational arc, so the timer carries the clock
on into the read data. Sign-off's clock group holds those 688 cells as well. They draw 6 uW,
so its groups still match these sums:

=================  ======  ==============  ====================  ===========
Sign-off group     Cells   Leakage (mW)    Total here (mW)       Sign-off
=================  ======  ==============  ====================  ===========
Macros             10      1.289           28.969                28.969
Clock              1,141   0.016           5.566                 5.559
Sequential         13,590  0.004           11.389                11.389
Combinational      54,284  0.015           0.533                 0.540
=================  ======  ==============  ====================  ===========

By unit, a register goes with its own name. A cell without hierarchy (the synthesized logic
and the flow's buffers) goes with the named cells that its outputs reach. The lanes are the
sum of all eight. Register power includes leakage.

====================  =========  ==================  ====================  ===============
Unit                  Registers  Register power mW   Clock pin only mW     All cells mW
====================  =========  ==================  ====================  ===============
lanes                 6,537      6.337               6.194                 9.716
lanes, frame parser   2,259      2.780               2.761                 4.168
lanes, line bank      1,476      1.806               1.763                 2.750
lanes, ingress FIFO   2,193      1.010               0.953                 1.593
lanes, line packer    577        0.698               0.674                 1.009
lanes, gates and top  32         0.043               0.043                 0.195
u_axi_regs            2,418      2.164               2.164                 3.451
u_row_merger          1,055      1.347               1.295                 1.864
u_embedded_store      740        0.902               0.900                 1.346
u_ts_bridge           454        0.235               0.235                 0.328
u_genlock_servo       1,440      0.218               0.218                 0.319
u_clock_reset         42         0.049               0.040                 0.207
triggers (8)          904        0.137               0.137                 0.198
ports                 0          0                   0                     0.059
====================  =========  ==================  ====================  ===============

Cells by class
--------------

The final database's cells, with fillers, taps and decaps left out. A register's enable type
is the suffix of its name. An enable mux drives the D pin of an enabled register and reads that
register's own output back, directly or through one inverter. A reset flop's scan mux and a
hold or repair buffer on D are looked through. A hold cell is short in a mode when one of its
endpoints had under 10 ps of hold at FF after the tree, before any repair.

==============================================  ======  =========
Class                                           Cells   Area um2
==============================================  ======  =========
Registers, ``$_SDFFE_``                         6,936   2,534.4
Registers, ``$_DFFE_``                          5,365   1,960.5
Registers, ``$_SDFF_``                          868     319.2
Registers, ``$_DFF_``                           403     150.8
Scan muxes of the reset registers               372     48.8
Scan lockup latches                             18      3.9
Enable muxes                                    11,054  1,014.2
Hold cells, short in a functional mode          565     36.1
Hold cells, short in shift only                 1,750   117.5
Hold cells, short in no mode                    931     54.7
Repair buffers, ``rebuffer``                    4,091   303.4
Repair buffers, ``load_slew``                   225     20.9
Clock tree (``clkbuf``, clock gates, muxes)     458     112.6
Port buffers (``input``, ``output``)            465     33.9
Cells of the functional ECO (``eco_cell``)      11      0.9
Other logic                                     35,503  2,949.1
Total                                           69,015  9,661.0
==============================================  ======  =========

The enable mux was found for 11,054 of the 12,301 enabled registers. On the others the
enable is folded into a larger gate. By unit, the enable muxes are:

====================  ======  ========
Unit                  Cells   Area um2
====================  ======  ========
lanes, frame parser   2,115   192.1
u_axi_regs            2,026   184.9
lanes, ingress FIFO   1,718   150.4
u_genlock_servo       1,292   113.5
lanes, line bank      1,250   119.2
u_embedded_store      637     55.4
u_row_merger          617     54.7
lanes, line packer    561     48.7
triggers              555     68.5
u_ts_bridge           282     26.6
u_clock_reset         1       0.1
====================  ======  ========

Density
-------

.. image:: ../doc/images/density_release_1_1.png

Standard-cell area over the free area of each 10 um bin, from dark blue (0) through green to
pale yellow (1.0), red above 1.0. Grey bins are more than 80% covered by macros. The bar
below the map runs from 0 to 1.2. The layout itself is ``doc/images/layout_final.png``. Of the
504 bins that are not blocked, the mean is 0.205, the highest 0.688, and 263 are under 0.05.

The strip south of the line bank array (y 0 to 50 um, the array starts at 55.04 um) holds the
lanes' logic from the west edge to x = 180 um at 0.12 to 0.45. Lane cells thin out from there,
and the strip is empty east of x = 230 um:

===========================================  =========  =========  ========  =======
Region (core, y up to 55.04 um)              Area um2   Cells      Cell um2  Density
===========================================  =========  =========  ========  =======
x 180 um to the east core edge               6,849      1,769      236.5     0.035
x 230 um to the east core edge               4,205      56         4.1       0.001
===========================================  =========  =========  ========  =======

Of the 56 cells east of x = 230 um, 43 are output port buffers at the east edge and 9 are
repair buffers.

Not checked
-----------

The activity comes from a run without cell delays, so glitch power is left out, and the macro
power rests on the kit's abstract SRAM views and the locked adder, so it is an estimate. A
cell without hierarchy is given a unit by the cells that it drives, which is not checked
against the netlist's own hierarchy. The tree database's hold slack was taken with placement
parasitics, as in *Hold repair at its causes*.
