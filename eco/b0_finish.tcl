# Fill and the final views of B0 after its last round: database, DEF, netlists and parasitics
source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/round$::env(ROUND).odb

# Fill as in A0's final stage, RVT fillers included for the hold buffers swapped to RVT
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

# The netlist without fill and tap cells, which have no Liberty view for write_verilog -remove_cells to name
set in [open $build_dir/final.v]
set out [open $build_dir/final_logic.v w]
while {[gets $in line] >= 0} {
  if {![regexp {^\s*(FILLER|TAPCELL)\S*\s+\S+\s*\(\);$} $line]} {
    puts $out $line
  }
}
close $in
close $out

# Parasitics of the final layout; the database is written first, since extraction drops the router's patches
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
