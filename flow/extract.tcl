source [file join [file dirname [info script]] common.tcl]

read_db $::env(EXTRACT_DB)
read_kit_libraries SS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
