# Parasitics of the final database, in a session without Liberty, so that the one corner of the
# platform's extraction rules is written once
source [file dirname [info script]]/open.tcl
read_db $build/6_final.odb

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
