# Hold repair of edec in the shift mode's own constraints, after the tree and the functional repair
# In shift mode one test clock drives both trees, so the paths between the core and fabric registers and from the
# fabric registers to the ports are timed for hold there, while the functional constraints leave them to the
# crossing rules. The core tree runs later than the fabric tree, so these paths need delay that only this
# session sees. Setup in shift mode has a 10 ns period and is not at risk.
source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/cts_func.odb
read_corners 1
set ::clock_tree_built 1

estimate_before_sdc constraints/scan_shift.sdc
read_sdc constraints/scan_shift.sdc
set_propagated_clock [all_clocks]
foreach key [array names ::clock_arrival::chosen] {
  puts "cts_shift: port budgets count from [lindex [split $key ,] 1]"
}
repair_settings

puts "cts_shift: before repair"
report_worst_slack -min
repair_timing -hold -hold_margin $shift_hold_margin_ps -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "cts_shift: after repair"
report_worst_slack -min
write_db $build_dir/cts.odb
