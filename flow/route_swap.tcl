# Threshold swaps on the routed edec after the post-route repair's route, on that route's own extraction, for the
# transition limit and then for setup
# The route after the repair lays nets on new paths, and a detour there can take a pin over the transition limit
# that the repair, timed on the first route's extraction, did not see: on trial reroute-1 three pins stood 0.2% to
# 0.6% over 150 ps at SS in sign-off (runs/eco_full_route.rst). A driver's threshold twin has the same footprint and
# pins, so these swaps move nothing and the routed wires stand; a pin whose driver has no such twin (a register, or
# an SLVT cell) stays as it is and is counted. Drivers with less hold slack than the floor keep their masters.
# B0 runs the same session after its last round's route, on its own constraints.
# Environment: FROM (checkpoint, written back; its SPEF lies beside it); SDC (the functional constraints,
# constraints/func.sdc unless given).
source flow/settings.tcl
source flow/eco_route.tcl
set_thread_count $threads

read_db $build_dir/$::env(FROM).odb
rename_port_registers
read_corners
eco_read_rvt {ss ff}
source $platform/setRC.tcl
read_spef -corner ss $build_dir/$::env(FROM).spef
read_spef -corner ff $build_dir/$::env(FROM).spef
set ::clock_tree_built 1
set sdc constraints/func.sdc
if {[info exists ::env(SDC)]} { set sdc $::env(SDC) }
read_sdc $sdc
set_propagated_clock [all_clocks]

# The worst slacks are read off the worst paths: after replace_cell, report_worst_slack -max read -825.69 ps on the
# ninth pass's repaired layout while report_checks and a new session on the written database found no path under
# +5 ps
proc route_swap_figures {when} {
  puts "route_swap: $when"
  foreach kind {max min} {
    set path [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { error "route_swap: no $kind path to time" }
    puts [format "worst slack %s %.2f" $kind [get_property $path slack]]
  }
  puts "route_swap: [sta::max_slew_violation_count] pins over the transition limit of the constraints"
}
route_swap_figures "before the swaps"
# The swaps aim under the constraints' limit by a margin, for the step from the flow's extraction to sign-off's
set in [open $sdc]
set sdc_text [read $in]
close $in
if {![regexp -line {^set_max_transition\s+([\d.]+)\s+\[current_design\]} $sdc_text -> sdc_limit_ps]} {
  error "route_swap: no set_max_transition on the design in $sdc"
}
set limit_ps [expr {$sdc_limit_ps * (1.0 - $route_swap_margin_pct / 100.0)}]
set_max_transition $limit_ps [current_design]
set swapped [eco_swap_transition route_swap $route_swap_hold_floor_ps]
set near [sta::max_slew_violation_count]
set_max_transition $sdc_limit_ps [current_design]
puts "route_swap: $swapped drivers swapped, $near pins left over $limit_ps ps"
set faster [eco_swap_setup route_swap $route_swap_setup_margin_ps $route_swap_hold_floor_ps]
puts "route_swap: $faster cells swapped for setup"
route_swap_figures "after the swaps"
write_db $build_dir/$::env(FROM).odb
