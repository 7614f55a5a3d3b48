Global placement density
========================

Timing-driven global placement was run at target densities of 0.62, 0.45 and
0.35 on the same depth-16 netlist. A lower density spread the lanes across the
south band and lengthened the nets between each lane's FIFO, parser, packer
and bank interface.

=======  ================  ================
Density  HPWL              func_a WNS
=======  ================  ================
0.62     388 mm            -18.6 ps
0.45     447 mm            -55.9 ps
0.35     509 mm            -35.9 ps
=======  ================  ================

0.62 was kept. At it the final overflow of global placement was 0.099 and the
routing estimate of the fullest 1% of tiles was 0.88 of the target, so the
density costs no routability at this stage. The south band east of the array
stays nearly empty: the merger is small and sits near the banks' interfaces.
