# decaps and fillers, the widest first, placed ahead of the detailed route
# The decaps are rvt only. The filler placement matches each gap's threshold implant, and with
# decaps of every flavour allowed it put about 1,000 lvt and slvt decaps into run 12, each with
# the leakage of its flavour. Gaps beside lvt and slvt cells now get plain fillers.
set filler_masters {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set extraction_rules [file join $kit_dir rcx_patterns.rules]
