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

# Clock leaf nets over the clock-pin slew limit on the routed extraction
# Clock nets keep their wires through the whole route after this repair. On the twelfth pass, sign-off read
# 64.3 ps at TT (limit 60) at u_nbr.above_row[95]/CLK, whose leaf net carried 18.0 fF against 3 to 6 fF on its
# sibling leaves, and 40.0 ps at the next register's clock pin; a faster or larger driver took it only to 61.5 ps,
# since the wire sets it (runs/twelfth_pass.rst). So each leaf net whose slowest register clock pin reads over
# route_clock_slew_ps at SS on the routed extraction is split in two along the longer side of its loads' spread:
# the half further from the driver goes to a copy of the driver at that half's centroid, driven from the same net
# as the driver, so that no register gains a level. This runs after the timing repair, since the constraints,
# which count port budgets from the propagated clocks, cannot be read twice in one session. The nets' wires are
# laid again by the whole route, and the swap session after it times the result on that route's extraction.
set route_clock_slew_ps 56
source flow/clock_slew.tcl
proc route_clock_split {target_ps} {
  set block [ord::get_db_block]
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || ![get_property $pin is_register_clock]} continue
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
      }
    }
    if {$worst > $target_ps} { lappend over [list $net $worst] }
  }
  set split 0
  foreach item $over {
    lassign $item net worst
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    set loads [clock_slew_loads $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $loads] < 2} {
      puts [format "route_repair: clock net %s left at %.1f ps at SS, no buffer to copy" [$net getName] $worst]
      continue
    }
    set source [[$driver findITerm A] getNet]
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    lassign [$driver getLocation] dx dy
    set far {}
    set far_distance -1
    foreach group $groups {
      lassign [clock_slew_centroid $group] gx gy
      set distance [expr {abs($gx - $dx) + abs($gy - $dy)}]
      if {$distance > $far_distance} { set far $group; set far_distance $distance; set at [list $gx $gy] }
    }
    set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_route_slew_$split]
    set copy_net [odb::dbNet_create $block clknet_route_slew_$split]
    $copy_net setSigType CLOCK
    foreach load $far {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    [$copy findITerm A] connect $source
    [$copy getFirstOutput] connect $copy_net
    $copy setLocation [expr {round([lindex $at 0])}] [expr {round([lindex $at 1])}]
    $copy setPlacementStatus PLACED
    puts [format "route_repair: clock net %s at %.1f ps at SS, %d of its %d loads onto %s" [$net getName] $worst \
      [llength $far] [llength $loads] [$copy getName]]
    incr split
  }
  return $split
}
puts "route_repair: [route_clock_split $route_clock_slew_ps] clock leaf nets split"

eco_place $build_dir/repair_snapshot.txt
# The nets left without wires are routed by eco_zone.tcl, each round in a session of its own
set left [eco_route route_repair]
write_db $build_dir/repaired.odb
set out [open $report_dir/route_repair_left.txt w]
puts $out $left
close $out
