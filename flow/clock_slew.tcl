# Clock nets to 110 ps at SS
# B0 freezes the clock tree. Its constraints held every net to 110 ps up to commit fa02e25, clock nets included;
# from the commit after it they hold data nets to 110 ps and every clock's clock paths to A0's 150 ps, as the B0
# rules name only data nets (eco/constraints/b0_sdc.tcl). The repair below, written for the earlier form, stays: the
# tree that it built is the one that the post-route trials closed timing on (runs/eco_full_route.rst). The leaf splits and the macro drivers of cts.tcl load the nets
# above the leaves with far loads: on the sixth pass's global-route estimate, 33 clock pins were over 110 ps at SS,
# the worst 167.9 ps (clkbuf_2_0_0_u_ctx.slot[0].entry[13].gate.gclk/A, one of nine loads over 109 um of a gate's
# first buffer); on the fourth pass's routed layout the same pin read 144.2 ps, and on the placement estimate
# 94.4 ps. So each clock net whose slowest load reads over clock_slew_target_ps at SS on the placement estimate is
# mended, in passes, by the first of these that applies:
# - a buffer under the largest clock buffer takes the next size up;
# - below a clock gate, loads spread over more than clock_slew_span_um, and further apart than their centroid lies
#   from the driver, or four loads or more near the driver, are split in two along the longer side of their
#   spread, and each half gets a buffer of the driver's size at its centroid, driven by the driver, which stays
#   where it is: the sinks below gain one level. The tree above the gates, which the tree builder balanced, gets
#   no level: a trial that let it take levels clocked the ungated registers 57 ps later on the mean and up to
#   123 ps later, against 2 ps for the context store's gated entries. A first trial copied the driver instead,
#   both copies driven from the net above so that the levels stayed, and moved the driver to its half; the nets
#   above the copies, a clock gate's output among them, then carried the long wire, and on the sixth pass's
#   tree-stage database 90 nets stood over the target after eight passes where 53 had before, the worst a gate's
#   output at 234 ps;
# - below a clock gate, loads that lie together further than half that span from their driver have the driver
#   moved halfway towards them, which shares the distance with the net above;
# - above the gates a net takes sizes alone: moving the tree's delay buffers there (delaybuf_44 to 46, by 32 to
#   47 um, towards the macros' leaf drivers) clocked their branch of 3,577 registers 13 ps later on the placement
#   estimate and a critical path's launch 30 ps later on the global route's, and moving the macros' leaf drivers
#   instead left their own nets to the macros at up to 122 ps;
# - on a net driven from a clock port, the buffers that it drives move halfway towards the port's pin, since the
#   wire from the pin is driven by the port's own driver.
# A net that nothing mends is reported. The caller legalizes. Returns the count of changes.

proc clock_slew_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $loads
}

proc clock_slew_centroid {loads} {
  set x 0
  set y 0
  foreach load $loads {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

# The slowest load of a clock net at SS, in ps, from the session's parasitics
proc clock_slew_worst {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

# 1 if a clock net lies below a clock gate, through buffers alone
proc clock_slew_gated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return 0 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![string match BUF* $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

proc clock_slew_next_size {master sizes} {
  set index [lsearch -exact $sizes $master]
  if {$index < 0 || $index + 1 >= [llength $sizes]} { return "" }
  return [lindex $sizes [expr {$index + 1}]]
}

proc clock_slew_repair {target_ps span_um passes} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [$block getDefUnits]
  set changes 0
  set copies 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # The timing graph is built again after each pass's edits of the database: without this, the new buffers of a
    # pass had no arrival and their loads kept the slews of before. It also takes the clocks' hold on their pins, so
    # the caller reads the constraints again.
    sta::network_changed
    estimate_parasitics -placement
    set over {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      if {[llength [$net getBTerms]]} {
        set worst [clock_slew_worst $net]
        if {$worst > $target_ps} { lappend over [list $net [lindex [$net getBTerms] 0] $worst] }
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} continue
      set worst [clock_slew_worst $net]
      if {$worst > $target_ps} { lappend over [list $net $driver $worst] }
    }
    puts [format "clock_slew: pass %d, %d clock nets over %.0f ps at SS" $pass [llength $over] $target_ps]
    if {![llength $over]} break
    set mended 0
    foreach item $over {
      lassign $item net driver worst
      if {[llength [$net getBTerms]]} {
        set box [$driver getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set moved 0
        foreach load [clock_slew_loads $net] {
          set inst [[lindex $load 0] getInst]
          if {![string match BUF* [[$inst getMaster] getName]]} continue
          lassign [$inst getLocation] x0 y0
          if {abs($px - $x0) + abs($py - $y0) < 2 * $units} continue
          $inst setLocation [expr {round(($x0 + $px) / 2)}] [expr {round(($y0 + $py) / 2)}]
          puts [format "clock_slew: %s moved halfway to the pin of %s (%.1f ps)" [$inst getName] [$driver getName] $worst]
          incr moved
        }
        if {$moved} { incr mended } else {
          puts [format "clock_slew: %s left at %.1f ps, nothing mends it" [$net getName] $worst]
        }
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set loads [clock_slew_loads $net]
      set xs [lmap load $loads {lindex $load 1}]
      set ys [lmap load $loads {lindex $load 2}]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      lassign [$inst getLocation] x0 y0
      lassign [clock_slew_centroid $loads] cx cy
      set distance [expr {abs($cx - $x0) + abs($cy - $y0)}]
      set name [$inst getName]
      if {[set bigger [clock_slew_next_size $master $::clock_buffers]] ne ""} {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$bigger] 0]
        puts [format "clock_slew: %s %s to %s (%.1f ps)" $name $master $bigger $worst]
      } elseif {[string match BUF* $master] && [llength $loads] >= 2 && [clock_slew_gated $net] \
          && (($width + $height > $span_um * $units && $width + $height >= $distance) \
              || ($distance <= $span_um * $units / 2 && [llength $loads] >= 4))} {
        set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
        set half [expr {[llength $sorted] / 2}]
        set names {}
        foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
          set level [odb::dbInst_create $block [$inst getMaster] clkbuf_slew_$copies]
          set level_net [odb::dbNet_create $block clknet_slew_$copies]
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
          incr copies
        }
        puts [format "clock_slew: %s gets a level, %s over %.0f x %.0f um (%.1f ps)" $name [join $names " and "] \
          [expr {double($width) / $units}] [expr {double($height) / $units}] $worst]
      } elseif {![clock_slew_gated $net]} {
        puts [format "clock_slew: %s (%s), above the gates, left at %.1f ps" [$net getName] $master $worst]
        continue
      } elseif {[string match BUF* $master] && $distance > $span_um * $units / 2} {
        set x [expr {round(($x0 + $cx) / 2)}]
        set y [expr {round(($y0 + $cy) / 2)}]
        $inst setLocation $x $y
        puts [format "clock_slew: %s moved %.0f um towards its loads (%.1f ps)" $name \
          [expr {(abs($x - $x0) + abs($y - $y0)) / double($units)}] $worst]
      } else {
        puts [format "clock_slew: %s (%s) left at %.1f ps, nothing mends it" [$net getName] $master $worst]
        continue
      }
      incr mended
    }
    set changes [expr {$changes + $mended}]
    if {$mended == 0} break
  }
  return $changes
}
