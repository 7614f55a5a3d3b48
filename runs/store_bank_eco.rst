Store bank rule as a functional ECO
===================================

Release 1.0 listed one functional weakness. An embedded line cut short by an rx
reset or a disable of its camera kept its words in its bank and left
``STORE_STATUS`` alone, so the next frame wrote the bank that ``STORE_STATUS``
named while software read it. The bank followed a frame parity in each parser,
which toggled at every start of frame, complete line or not.

Release 1.1 takes a camera's bank from ``STORE_STATUS`` itself: each word of camera
c goes to the bank that bit c does not name (*Capture aligner interface*, section
Embedded store window). The RTL change is one line in the store, where the port's
bank register now loads ``!store_bank[camera]`` for a write. The parser's frame
parity, its bank output and the store's held bank of each camera are left without a
reader and are removed. The patch (``eco/store_bank.patch``) also carries the model
and the testbench, and ``make eco-source`` applies it to a copy under
``build/eco/src``. Release 1.0's RTL, model, testbench, constraints and back-end
scripts stay as they are.

The failing case
----------------

The ``store_parity`` run now cuts six embedded lines and reads the named bank
through the whole next frame (specification, section Verification). On release
1.0's RTL, with the patched model and testbench, under the sign-off's simulator
(Verilator), it fails at every cut:

::

  BENCH FAIL at 119046.771 ns: store_parity camera 0 line cut by an rx reset after word 0: named bank 1 camera 0 word 16 reads 870801b06da55815, expected 131e6a4c6da55815
  BENCH FAIL at 125766.683 ns: store_parity camera 3 line cut by an rx reset after word 15: named bank 1 camera 3 word 16 reads 53ebb35f802c6815, expected b8c803af802c6815
  BENCH FAIL at 132698.723 ns: store_parity camera 6 line cut by an rx reset after word 30: named bank 1 camera 6 word 16 reads 5464e2331610b94c, expected 08653dba1610b94c
  BENCH FAIL at 139327.723 ns: store_parity camera 1 line cut by a disable after word 0: named bank 0 camera 1 word 16 reads 6257afb16e98d69b, expected 515a14446e98d69b
  BENCH FAIL at 146060.893 ns: store_parity camera 4 line cut by a disable after word 15: named bank 0 camera 4 word 16 reads 3c8f26d19538d445, expected 2eca6a959538d445
  BENCH FAIL at 153004.297 ns: store_parity camera 7 line cut by a disable after word 30: named bank 1 camera 7 word 16 reads a45435d463ecdf85, expected e80a91d863ecdf85

In each case software's read of word 16 of the named bank met the next line's write
of that word: the low half is the old line's and the high half the new one's. Seeds 2
to 4 fail the same way. On the patched RTL all twelve runs pass (36.9 s together in
the sign-off's bench check).

The ECO stage
-------------

``make eco`` runs ``eco/eco.tcl`` on release 1.0's final database (run 19). No tool
here computes a functional patch, so the stage plans it with ``eco/plan.py`` from the
two synthesized netlists and the database's own netlist:

1. Synthesis of the patched RTL with release 1.0's script and settings restructures
   most cones, so the cones of the two netlists are compared by value: every net is
   simulated over 4,096 random patterns, with registers, macros and ports of one
   name given the same patterns in both. One endpoint differs,
   ``u_embedded_store.port_bank``'s D input, and 24 registers are gone.
2. The new cone is copied from the patched netlist back to registers and ports, or
   to any live net of the database that shows the same values. Ten such nets were
   found, so the copy stops at them and at the ``store_bank`` registers, and
   is 11 cells: the 8:1 select of ``STORE_STATUS`` by the granted camera and its
   merge with the read address's bank bit.
3. The cells that had a functional path to an output or a macro before the edit
   and have none after it are removed: the 24 registers and 43 cells of their logic,
   one of them a repair buffer. The sweep stops with an error if it reaches a clock
   cell, a dont-touch cell or a register that the patched netlist keeps.
4. Each scan input that a removed flop fed is joined to the chain ahead of it (24
   joins, three of them at hold buffers on the scan path). The chains are now 843
   to 849 flops long.
5. The new cells start at the centre of their neighbours and are legalized with
   every other cell locked. The repair may size only the new cells and buffer only
   the 145 nets whose pins changed, with a setup margin of 60 ps
   (``eco/settings.tcl``); it resized seven of the new cells, mostly to lvt, and
   added two hold cells. The 147 nets whose pins changed are routed again, and fill
   goes back in.

The first try repaired with the flow's 5 ps margin and met func_a by 31.3 ps on the
new select, whose input comes from a decode net with 25 loads. With the 60 ps margin
the stage's final report reads +86.8 ps for func_a at SS, against +89.8 ps on run 19.
The stage takes 74 s and the final database and timing 38 s on 8 threads.

Cells added and removed
-----------------------

============================  =====  ===========================================================
Cells                         Count  What
============================  =====  ===========================================================
Added, new bank select        11     ``eco_cell_0`` to ``eco_cell_10``, sized by the repair
Added, hold cells             2      HB1xp67 and HB2xp67 on the new select's inputs
Removed, registers            24     ``parity`` and ``st_bank`` of each parser, ``held_bank[0:7]``
Removed, logic                43     their D logic, the old 8:1 select and one repair buffer
============================  =====  ===========================================================

The list of each, with masters and places, is ``build/eco/layout/cells.txt``, and the
plan's report is ``build/eco/layout/plan.txt``. The sign-off configuration
``signoff/capture_aligner_eco.toml`` lists the removed cells under ``[frozen]
except``.
