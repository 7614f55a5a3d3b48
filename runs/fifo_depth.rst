Ingress FIFO depth from the trial synthesis
===========================================

The plan sized the block at about 50,000 placed cells with a FIFO depth of 16,
and allowed 8 to 32. The same RTL, constraints and flow were run to detailed
placement with ``ca_pkg::FIFO_DEPTH`` set to each value (make timing, 4 threads,
constraints of commit 51c73b6, FA and HA cells barred in synthesis).

=====  ================  ==========  =============  ==============  ==============
Depth  Synthesized cells  Registers   Placed cells   Placed WNS      Placed WNS
                                      (no taps)      func_a          func_b
=====  ================  ==========  =============  ==============  ==============
8      60,521            13,578      65,190         +38.5 ps        +319.2 ps
16     65,190            15,306      70,420         -0.4 ps         +324.7 ps
32     75,438            18,698      81,298         -31.5 ps        +290.8 ps
=====  ================  ==========  =============  ==============  ==============

Depth 8 comes nearest the planned size, and was chosen. Even so the block has
about 30% more cells than planned. The registers (13,578 against the plan's
11,000) account for part of it. Registers are kept one to one with the RTL so
that sign-off can follow them, and the full and half adder cells are barred
(see the adder record), which added about 4,400 cells at depth 16. No function
was cut or padded to reach a size.

A bank write waits at most one 16-beat read burst of the merger. In that time
at most six beats arrive at the full rx_clk rate in mode B, which the bank's
write queue and eight FIFO entries hold.
