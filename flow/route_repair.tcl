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

# Clock leaf nets over the clock-pin slew limit on the routed extraction
# Clock nets keep their wires through the whole route after this repair. On the twelfth pass, sign-off read
# 64.3 ps at TT (limit 60) at u_nbr.above_row[95]/CLK, whose leaf net carried 18.0 fF against 3 to 6 fF on its
# sibling leaves of the same gate, and 40.0 ps at the next clock pin; a faster or larger driver took it only to 61.5 ps,
# since the wire sets it (runs/twelfth_pass.rst). Clock slew at TT reads about 7% under SS there, so each
# leaf net below a clock gate whose slowest load reads over route_clock_slew_ps at SS is split in two along the
# longer side of its loads' spread, each half on a buffer of the driver's size at its centroid, driven by the
# driver, as flow/clock_slew.tcl does before the route. Its wires and the new nets' are laid again by the whole route.
set route_clock_slew_ps 56
source flow/clock_slew.tcl
proc route_clock_split {target_ps} {
  set block [ord::get_db_block]
  set split 0
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set worst [clock_slew_worst $net]
    if {$worst > $target_ps} { lappend over [list $net $worst] }
  }
  foreach item $over {
    lassign $item net worst
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    set loads [clock_slew_loads $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $loads] < 2 \
        || ![clock_slew_gated $net]} {
      puts [format "route_repair: clock net %s left at %.1f ps at SS, not a split leaf below a gate" [$net getName] $worst]
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    set names {}
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      set level [odb::dbInst_create $block [$driver getMaster] clkbuf_route_slew_$split]
      set level_net [odb::dbNet_create $block clknet_route_slew_$split]
      $level_net setSigType CLOCK
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $level_net
      }
      [$level findITerm A] connect $net
      [$level getFirstOutput] connect $level_net
      lassign [clock_slew_centroid $group] gx gy
      $level setLocation [expr {round($gx)}] [expr {round($gy)}]
      $level setPlacementStatus PLACED
      lappend names [$level getName]
      incr split
    }
    puts [format "route_repair: clock net %s at %.1f ps at SS split onto %s" [$net getName] $worst [join $names " and "]]
  }
  return [llength $over]
}
if {[route_clock_split $route_clock_slew_ps]} {
  # The timing graph is built again for the new buffers, and the constraints are read again for the clocks
  sta::network_changed
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
}
puts "route_repair: before repair"
report_worst_slack -max
report_worst_slack -min

# With margins: without them, on the layer-adjustment trial's routed layout, repair_design left _86392_/Y at
# 150.9 ps and its load at 152.6 ps against 150 at SS, which sign-off then failed; with those of placement and
# global route (20%) it buffered or resized 32 nets and left no pin over the limit, but the whole route after it
# took three pins over again on trial reroute-1, so the slew margin here is wider (route_slew_margin_pct)
# The test enables are freed for the transition repair, as in placement (flow/place.tcl): held at 0 by the
# constraints, their nets have no transition in the repair's timing, while sign-off times every pin's. On the
# twelfth pass the clock gates that flow/cts.tcl copies by location joined their originals' test-enable nets after
# placement's repair, and sign-off read up to 204.7 ps at FF on 72 clock gates' SE pins against 150
# (runs/twelfth_pass.rst).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $route_slew_margin_pct -cap_margin $cap_margin_pct
set_case_analysis 0 [get_ports {scan_en test_mode}]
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
