# Global routing of edec, with timing repair on the routed estimates
source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/cts.odb
read_corners
set ::clock_tree_built 1
estimate_before_sdc constraints/func.sdc
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
repair_settings

# Capacity held back on every routing layer for the detailed router's access to pins
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose

# Repair on the routed estimates, then a fresh route of the repaired netlist
# The incremental router stopped with an edge usage of 65534 (GRT-0228) on this design, and a whole route
# takes about a minute.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -setup -setup_margin $route_setup_margin_ps -repair_tns 100 -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 20

# Hold between the clock domains, as the shift mode times it
# In shift mode one test clock drives both trees. With the functional hold exceptions between the clocks taken
# away, both clocks' edges meet at zero, so these hold checks equal the shift mode's, and setup is left as it was.
unset_path_exceptions -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
repair_timing -hold -hold_margin $shift_hold_margin_ps -max_buffer_percent 20
detailed_placement
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion_repaired.rpt -verbose
check_placement -verbose
global_connect

# The kit has no antenna rules, so this finds nothing by construction; it is run to show the stage is empty.
check_antennas -report_file $report_dir/antenna.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# The last route is not the one repaired on, and the whole route moves the detours of congested nets: on the seventh
# pass's tree-stage database, repair_design on this route and a fresh route after it, three times, found 43, 32 and
# 15 nets over its margin on the successive routes and left 15 pins over 150 ps on the last one's estimate
# (runs/eco_full_route.rst), so that loop is not run; the count shows what the post-route repair will meet
puts "global_route: [sta::max_slew_violation_count] pins over the transition limit on the last route's estimate"
write_guides $build_dir/route.guide
write_db $build_dir/groute.odb
