source [file join [file dirname [info script]] layout_read.tcl]

# the extraction fills the database only, so the timer gets the wires from the written file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
write_spef $::env(CHECK_SPEF)
