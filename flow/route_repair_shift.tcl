# Hold repair of the routed edec in the shift mode's own constraints, on its extracted parasitics, at one corner
# Environment: CORNER (FF or TT), FROM and TO (checkpoint names). Each corner is a session of its own, as in
# sign-off: the port budgets count from the register nearest the mean clock arrival, which at_mean_arrival picks
# for the corners loaded, and with two corners loaded it picked a register 13 ps away from sign-off's at FF. The
# extracted parasitics are read before the constraints for the same reason. The first session writes the snapshot
# of the routed layout that the incremental route compares with.
source flow/settings.tcl
source flow/eco_route.tcl
set_thread_count $threads

set corner $::env(CORNER)
read_db $build_dir/$::env(FROM).odb
if {$::env(FROM) eq "routed"} {
  rename_port_registers
  eco_snapshot $build_dir/repair_snapshot.txt
}
foreach lib [concat [cell_libs $corner $place_flavours 1] $macro_libs] {
  read_liberty $lib
}
eco_read_rvt [list $corner]
source $platform/setRC.tcl
# Nets that an earlier session split are missing from the SPEF; the hold margin allows for them
read_spef $build_dir/routed.spef
set ::clock_tree_built 1
read_sdc constraints/scan_shift.sdc
set_propagated_clock [all_clocks]
foreach key [array names ::clock_arrival::chosen] {
  puts "route_repair_shift: $corner port budgets count from [lindex [split $key ,] 1]"
}
repair_settings

puts "route_repair_shift: $corner before repair"
report_worst_slack -min
# Threshold swaps of the hold buffers first, which move nothing and need no route
eco_swap_hold $route_hold_margin_ps route_repair_shift_$corner shift
repair_timing -hold -hold_margin $route_hold_margin_ps -max_buffer_percent 5
puts "route_repair_shift: $corner after repair"
report_worst_slack -min
write_db $build_dir/$::env(TO).odb
