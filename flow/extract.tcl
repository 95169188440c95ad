# Parasitics of a routed edec checkpoint, written as SPEF beside it
# Extraction is a session of its own, since it rewrites the routed wires and drops the router's patches.
source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/$::env(FROM).odb
rename_port_registers
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$::env(FROM).spef
