Equivalence of the placed netlist with the RTL
==============================================

The direct proof of the placed netlist (scan swapped and stitched, repaired)
against the RTL gave no answer. In mode ``replace`` with the synthesis stages
as hints it ended with exit 2 (no answer) after 19.6 minutes, with 2,270 of
the RTL's registers still unmatched. In mode ``settled`` it was still
searching after 10 minutes (5,104 registers unknown) and was stopped.

The proof was then split in two that chain:

=======================================  ==========  ============  =======
Proof                                    Mode        Result        Time
=======================================  ==========  ============  =======
RTL against the synthesized netlist      replace     EQUIVALENT    ~45 s
Synthesized against the placed netlist   settled     EQUIVALENT    3.5 s
=======================================  ==========  ============  =======

Both hold ``scan_en`` at 0, remove ``scan_out`` from both sides and run with the
clock-domain rule off, so glitches and crossings are not judged there. Mode
``settled`` is weaker than ``replace``: it compares registers from a settled
state with registers free. Pairing registers by name failed, because the three
lockup latches have no partner. The chained proof is what CI runs; a direct
proof of the final netlist is left to sign-off's ``equiv`` and ``rtl`` checks.
