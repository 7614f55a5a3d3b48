# DFFHQx4 has no scan twin. SDF and ICG cells come only from the scan swap and the wrappers.
# The full and half adder cells make slow ripple carries at the slow corner, so sums are
# built from gates.
set synth_dont_use {*xp33_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL* HB* FAx1_* HAxp5_*}
