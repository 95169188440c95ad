# Hold repair of edec in the shift mode's own constraints, after the tree and the functional repair, at one corner
# Environment: CORNER (FF, TT or SS), FROM and TO (checkpoint names).
# In shift mode one test clock drives both trees, so the paths between the core and fabric registers and from the
# fabric registers to the ports are timed for hold there, while the functional constraints leave them to the
# crossing rules. The core tree runs later than the fabric tree, so these paths need delay that only this
# session sees. Setup in shift mode has a 10 ns period and is not at risk.
# Each corner is a session of its own, as in sign-off and in the post-route repair (route_repair_shift.tcl): the
# port budgets count from the register nearest the mean clock arrival, and with two corners loaded this session
# picked a fabric register (se_data[60]) where the post-route session at FF, alone, picked a core register
# (u_ctx.resident[301]). Repaired against the first, shift hold at FF missed by 13.7 ps on the routed layout's
# extraction in the fourth and fifth passes, and the post-route repair then added 213 hold buffers to a routed block.
source flow/settings.tcl
set_thread_count $threads

set corner $::env(CORNER)
read_db $build_dir/$::env(FROM).odb
foreach lib [concat [cell_libs $corner $place_flavours 1] $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1

estimate_before_sdc constraints/scan_shift.sdc
read_sdc constraints/scan_shift.sdc
set_propagated_clock [all_clocks]
foreach key [array names ::clock_arrival::chosen] {
  puts "cts_shift: $corner port budgets count from [lindex [split $key ,] 1]"
}
repair_settings

puts "cts_shift: $corner before repair"
report_worst_slack -min
repair_timing -hold -hold_margin $shift_hold_margin_ps -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "cts_shift: $corner after repair"
report_worst_slack -min
write_db $build_dir/$::env(TO).odb
