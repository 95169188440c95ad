# Timing of a placed checkpoint at the slow and fast corners in one mode
source flow/settings.tcl
set_thread_count $threads

set mode $::env(MODE)
set stage $::env(STAGE)
set sdc constraints/$mode.sdc
if {[info exists ::env(SDC_DIR)]} { set sdc $::env(SDC_DIR)/$mode.sdc }
read_db $build_dir/$stage.odb
# In the shift mode the clock gates pass their clock, as in sign-off (gate_timed_lib)
read_corners [expr {$mode eq "scan_shift"}]
# The post-route repair and B0 swap hold buffers to their RVT twins (eco_swap_hold), so the RVT Liberty is read too:
# without it, the ninth pass's final report in func found 53 unconstrained endpoints behind such buffers
foreach corner {ss ff} {
  foreach lib [cell_libs [string toupper $corner] {R}] {
    read_liberty -corner $corner $lib
  }
}

# A constraint that matches nothing stops the run
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command unchecked_$command
  proc $command {args} "
    set found \[unchecked_$command {*}\$args\]
    if {!\[llength \$found\]} { error \"$command \$args matches nothing\" }
    return \$found
  "
}
# Parasitics come before the constraints once the tree is built, since the constraints then pick the register that
# the port budgets count from as the clocks are timed when they are read (estimate_before_sdc)
if {$stage ni {placed global}} {
  set ::clock_tree_built 1
  if {[info exists ::env(SPEF)]} {
    source $platform/setRC.tcl
    read_spef -corner ss $::env(SPEF)
    read_spef -corner ff $::env(SPEF)
  } else {
    estimate_before_sdc $sdc
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $sdc
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Every endpoint constrained
with_output_to_variable problems { check_setup }

set out [open $report_dir/${stage}_$mode.rpt w]
puts $out "check_setup: [expr {[string trim $problems] eq "" ? "clean" : "\n$problems"}]"
foreach corner {ss ff} {
  foreach side {max min} {
    puts $out [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner $side \
      [sta::worst_slack -$side -corner $corner] [sta::total_negative_slack -$side -corner $corner]]
  }
}

# Cells, threshold mix and utilization
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
puts $out [format "cells %d, SLVT %.1f%%, utilization %.3f" $cells [expr {100.0 * $slvt / $cells}] \
  [expr {$area / ([$core dx] * double([$core dy]))}]]
close $out

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
  > $report_dir/${stage}_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $report_dir/${stage}_${mode}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_${mode}_electrical.rpt
puts [exec cat $report_dir/${stage}_$mode.rpt]

if {[string trim $problems] ne ""} {
  error "report: $stage in $mode has unconstrained or unclocked endpoints"
}
