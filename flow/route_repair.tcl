# Timing repair of the routed edec on its extracted parasitics in the functional mode, then the incremental route
# The shift mode's hold repair has run before in sessions of its own, one a corner (route_repair_shift.tcl).
source flow/settings.tcl
source flow/eco_route.tcl
set_thread_count $threads

read_db $build_dir/repair_shift_tt.odb
read_corners
eco_read_rvt {ss ff}
source $platform/setRC.tcl
# The extracted parasitics come before the constraints, which pick the register that the port budgets count from
# as the clocks are timed when they are read. Nets that the shift sessions split are missing from the SPEF; the
# hold margin allows for them.
read_spef -corner ss $build_dir/routed.spef
read_spef -corner ff $build_dir/routed.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
repair_settings
puts "route_repair: before repair"
report_worst_slack -max
report_worst_slack -min

# With margins: without them, on the layer-adjustment trial's routed layout, repair_design left _86392_/Y at
# 150.9 ps and its load at 152.6 ps against 150 at SS, which sign-off then failed; with those of placement and
# global route (20%) it buffered or resized 32 nets and left no pin over the limit, but the whole route after it
# took three pins over again on trial reroute-1, so the slew margin here is wider (route_slew_margin_pct)
repair_design -slew_margin $route_slew_margin_pct -cap_margin $cap_margin_pct
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes $repair_passes
eco_swap_hold $route_hold_margin_ps route_repair func
repair_timing -hold -hold_margin $route_hold_margin_ps -max_buffer_percent 5
puts "route_repair: after repair"
report_worst_slack -max
report_worst_slack -min

eco_place $build_dir/repair_snapshot.txt
# The nets left without wires are routed by eco_zone.tcl, each round in a session of its own
set left [eco_route route_repair]
write_db $build_dir/repaired.odb
set out [open $report_dir/route_repair_left.txt w]
puts $out $left
close $out
