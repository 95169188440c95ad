# B0 hold repair of edec in the shift mode's B0 constraints, on extracted parasitics, at one corner
# Environment: ROUND, CORNER (FF, TT or SS), FROM (the database read), TO (the checkpoint written), and FIRST=1 for
# the round's first session. Each round of the change begins here. The first session of the first round reads the
# routed A0 database, takes its fill out and writes the snapshot that the limits of the change are held against;
# the first session of every round writes the snapshot of the round's start, which its legalization compares with.
# Each corner is a session of its own, as in sign-off, since the port budgets count from the register nearest the
# mean clock arrival of the corners loaded (route_repair_shift.tcl); the clock gates pass their clock as in
# sign-off (gate_timed_lib), and the parasitics come before the constraints.
source flow/settings.tcl
source flow/eco_route.tcl
source eco/b0_settings.tcl
set_thread_count $threads
file mkdir $report_dir

set round $::env(ROUND)
set corner $::env(CORNER)
read_db $::env(FROM)
if {[info exists ::env(FIRST)] && $::env(FIRST)} {
  if {$round == 1} {
    remove_fillers
    eco_snapshot $build_dir/snapshot.txt
  }
  eco_snapshot $build_dir/round_snapshot.txt
}
foreach lib [concat [cell_libs $corner $place_flavours 1] $macro_libs] {
  read_liberty $lib
}
eco_read_rvt [list $corner]
source $platform/setRC.tcl
read_spef [b0_parasitics $round]
set ::clock_tree_built 1
read_sdc eco/constraints/scan_shift.sdc
set_propagated_clock [all_clocks]
foreach key [array names ::clock_arrival::chosen] {
  puts "b0_shift: $corner port budgets count from [lindex [split $key ,] 1]"
}
repair_settings
puts "b0_shift: [b0_hold_clock_tree 1] clock tree cells held"

puts "b0_shift: round $round, $corner before repair"
report_worst_slack -min
# Threshold swaps of the hold buffers first, which move nothing and need no route
eco_swap_hold $b0_hold_margin_ps b0_shift_round${round}_$corner shift
eco_repair_hold $b0_hold_margin_ps b0_shift_round${round}_$corner
puts "b0_shift: round $round, $corner after repair"
report_worst_slack -min
b0_hold_clock_tree 0
write_db $build_dir/$::env(TO).odb
