# B0 transition, setup and hold repair of edec in the functional B0 constraints, then the incremental route
# Environment: ROUND, A0 (A0's build folder), FROM (the checkpoint that the round's shift sessions wrote). The
# shift mode's hold repair of the same round has run before, one corner a session (b0_shift.tcl). The nets that the
# repair leaves without wires are routed by flow/eco_zone.tcl, each round in a session of its own; their count goes
# to REPORT_DIR/b0_roundROUND_left.txt.
source flow/settings.tcl
source flow/eco_route.tcl
source eco/b0_settings.tcl
set_thread_count $threads

set round $::env(ROUND)
read_db $build_dir/$::env(FROM).odb
read_corners
eco_read_rvt {ss ff}
source $platform/setRC.tcl
# The extracted parasitics come before the constraints, which pick the register that the port budgets count from
# as the clocks are timed when they are read. Nets that the shift sessions split are missing from the SPEF; the
# hold margin allows for them.
read_spef -corner ss [b0_parasitics $round]
read_spef -corner ff [b0_parasitics $round]
set ::clock_tree_built 1
read_sdc eco/constraints/func.sdc
set_propagated_clock [all_clocks]
repair_settings
puts "b0: [b0_hold_clock_tree 1] clock tree cells held"
# The B0 constraints hold data nets to 110 ps and clock paths to 150 ps; the line below keeps the repair at the B0
# figure of eco/b0_settings.tcl even if a constraint file says otherwise
set_max_transition $b0_data_transition_ps [current_design]

proc b0_figures {when} {
  puts "b0: $when"
  report_worst_slack -max
  report_worst_slack -min
  puts "b0: [sta::max_slew_violation_count] pins over the transition limit"
}
b0_figures "round $round, before repair"

# Threshold swaps first, which move nothing and need no route; buffers are never removed, since a removed cell
# counts as moved
eco_swap_transition b0_round$round
# The test enables are freed for the transition repair, as in placement and A0's post-route repair: held at 0 by
# the constraints, their nets have no transition in the repair's timing, while sign-off times every pin's
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $b0_slew_margin_pct
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes $repair_passes -skip_buffer_removal
eco_swap_hold $b0_hold_margin_ps b0_round$round func
eco_repair_hold $b0_hold_margin_ps b0_round$round
b0_figures "round $round, after repair"

# Legalization, and the figures of the change against A0
eco_place $build_dir/round_snapshot.txt
eco_read_snapshot $build_dir/snapshot.txt
b0_change_figures b0
eco_read_snapshot $build_dir/round_snapshot.txt

set left [eco_route b0_round$round]
b0_hold_clock_tree 0
write_db $build_dir/round$round.odb
set out [open $report_dir/b0_round${round}_left.txt w]
puts $out $left
close $out
