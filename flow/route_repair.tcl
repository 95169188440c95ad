# Timing repair of the routed edec on its extracted parasitics in the functional mode, then the incremental route
# The shift mode's hold repair has run before in a session of its own (route_repair_shift.tcl).
source flow/settings.tcl
source flow/eco_route.tcl
set_thread_count $threads

read_db $build_dir/repair_shift.odb
read_corners
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
repair_settings

# Nets that the shift session split have no parasitics of their own and are timed without wires
read_spef -corner ss $build_dir/routed.spef
read_spef -corner ff $build_dir/routed.spef
puts "route_repair: before repair"
report_worst_slack -max
report_worst_slack -min

repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes $repair_passes
repair_timing -hold -hold_margin $route_hold_margin_ps -max_buffer_percent 5
puts "route_repair: after repair"
report_worst_slack -max
report_worst_slack -min

eco_place $build_dir/repair_snapshot.txt
set violations [eco_route $report_dir/repair_drc.rpt route_repair]
if {$violations > 0} {
  error "route_repair: $violations routing violations left"
}
write_db $build_dir/repaired.odb
