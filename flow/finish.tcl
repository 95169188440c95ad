# Fill, supplies and the final views of edec: database, DEF and netlist
source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/$::env(FROM).odb

puts "finish: [rename_port_registers] output registers renamed"

# Every free site gets a filler of its neighbours' threshold flavour, so wells, implants and rails run unbroken.
# The post-route repair swaps hold buffers to their RVT twins (eco_swap_hold), so the RVT fillers are offered
# beside the placement flavours: without them the filler placer stopped with DPL-0050 (no fillers for RVTN) on
# the layer-adjustment trial's repaired layout
set fillers {}
foreach flavour [lsort -unique [concat $place_flavours R]] {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Parasitics for the flow's own final timing report; the database is written first, since extraction drops the
# router's patches
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
