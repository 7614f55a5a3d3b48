# decaps and fillers in every flavour, the widest first, placed ahead of the detailed route
set filler_masters {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set extraction_rules [file join $kit_dir rcx_patterns.rules]
