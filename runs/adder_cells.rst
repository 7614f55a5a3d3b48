Full and half adder cells barred in synthesis
=============================================

The first placed run on the real RTL (depth 16) missed func_a by 15.2 ps on one
endpoint. The path ran from ``g_cam[c].u_lane.u_line_bank.write_pos`` through an
11-stage ripple carry of FAx1 cells into ``room_short``, the write guard's
compare. Synthesis maps adders and comparators to the kit's FAx1 and HAxp5
cells, whose carry chain is slow at SS. Other long paths of the same kind were
``u_row_merger.read_pos``, ``u_line_packer.phase`` to ``out_word`` and the
event counters.

FAx1 and HAxp5 were added to synthesis's dont-use list, so adders are built from
simple gates.

==================  =================  =================
Figure              FA/HA allowed      FA/HA barred
==================  =================  =================
func_a WNS          -15.2 ps           -0.4 ps
func_b WNS          +333.3 ps          +324.7 ps
shift WNS           +691.2 ps          +670.3 ps
Synthesized cells   60,779             65,190
Cell area           8,439 um2          8,716 um2
SLVT share          2.6%               2.0%
==================  =================  =================

The remaining miss was write_pos[1] to write_pos[20], the 21-bit ring position
increment. At FIFO depth 8 the same flow met func_a with +38.5 ps; the record of
the depth trial gives the figures. The cause of that gain was not analysed.
