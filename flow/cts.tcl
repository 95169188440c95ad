# Clock trees of edec, macro leaf drivers, then setup and hold repair at both corners
source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/placed.odb
read_corners
read_sdc constraints/func.sdc
source $platform/setRC.tcl
repair_settings
set block [ord::get_db_block]
set db [ord::get_db]

# Macro clock pins leave the net while the tree is built
# The tree builder would put the macros on a macro tree of their own that runs early, so each macro clock pin is
# hung on a leaf driver of its own afterwards.
set clock_nets [lmap port {clk ahb_hclk} {[$block findBTerm $port] getNet}]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ni $clock_nets} continue
    lappend macro_clocks [list $iterm $net]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins held out of the tree"

# Clock gates are cloned by location
# A gate's flops follow their data, not their gate: each entry of the context store's resident models spreads its
# 34 flops along the whole bottom of the core (2 to 183 um in x on the eleventh pass). The tree behind such a gate
# was built on the placement estimate, its global route then took the long leaf nets round the crowded rows, and
# entries' flops were clocked 145 ps apart at FF: hold repair then added about 3,800 buffers in that strip
# (runs/eleventh_pass.rst). So before the tree is built, each gate whose flops span more than clock_gate_span_um
# (width and height added) is copied, with the same clock, enable and test enable, and its flops are halved along
# the longer side until no group spans more; each copy stands at its group's centre, and the top tree brings the
# clock to each. Enables and test enables only gain fanout; every flop keeps a gate of the same function.
# On the eleventh pass's placement, at 80 um, the global route's last estimate went from -210.4 to -158.3 ps of
# setup, from -101.9 to -12.7 ps of hold and from 631 to 414 pins over the transition limit; at 40 um (819
# copies) it was worse than without (runs/eleventh_pass.rst, trials gate-80 and gate-40). clock_gate_span_um 0
# leaves the gates as synthesis gave them.
proc centroid {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}
proc gate_groups {sinks limit dbu} {
  set done {}
  set work [list $sinks]
  while {[llength $work]} {
    set group [lindex $work 0]
    set work [lrange $work 1 end]
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] < 2 || $width + $height <= $limit * $dbu} {
      lappend done $group
      continue
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $group]
    set half [expr {[llength $sorted] / 2}]
    lappend work [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $done
}
set dbu [$block getDefUnits]
set gates_cloned 0
set gate_copies 0
foreach inst [expr {$clock_gate_span_um > 0 ? [$block getInsts] : {}}] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { error "cts: no location for [[$iterm getInst] getName] on [$gclk getName]" }
    lappend sinks [list $iterm $x $y]
  }
  set groups [gate_groups $sinks $clock_gate_span_um $dbu]
  if {[llength $groups] < 2} continue
  incr gates_cloned
  set copy 0
  foreach group $groups {
    lassign [centroid $group] x y
    if {$copy == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_loc$copy"]
      set net [odb::dbNet_create $block "[$gclk getName]_loc$copy"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_copies
    }
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
    $gate setPlacementStatus PLACED
    incr copy
  }
}
if {$clock_gate_span_um > 0} {
  detailed_placement
  puts "cts: $gates_cloned clock gates cloned by location, $gate_copies copies, no gate's flops span over $clock_gate_span_um um"
}

# The platform's clock wire estimate is for M2; the tree routes on M4 to M7
# The builder finds no layout for its dummy loads with two corners loaded (CTS-0118), so it balances without them.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Long leaf nets are split
# Behind a clock gate the tree's leaves can each span a quarter of the core (the context store's entries reach 98 um
# with 6 to 12 flops), and the clock slew at their far flops then exceeds the limit. Each such leaf gets a copy of
# its buffer, driven from the same net, which takes the half of the sinks along the longer side, until no leaf spans
# more, so the levels of the tree stay as built.
proc long_leaves {block limit} {
  set found {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
      lappend sinks [list $iterm {*}[centre_of [$iterm getBBox]]]
    }
    if {!$leaf || [llength $sinks] < 2} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height > $limit * [$block getDefUnits]} {
      lappend found [list $inst $net [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]]
    }
  }
  return $found
}
set split 0
while {[llength [set found [long_leaves $block $clock_leaf_span_um]]]} {
  foreach entry $found {
    lassign $entry inst net sinks
    set half [expr {[llength $sinks] / 2}]
    set near [lrange $sinks 0 [expr {$half - 1}]]
    set far [lrange $sinks $half end]
    set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$split]
    set copy_net [odb::dbNet_create $block clknet_split_$split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy getFirstOutput] connect $copy_net
    foreach sink $far {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[centroid $far]
    $copy setPlacementStatus PLACED
    $inst setLocation {*}[centroid $near]
    incr split
  }
}
puts "cts: $split leaf buffers added, no leaf net now spans over $clock_leaf_span_um um"

# Leaf drivers for the macros
# Each macro clock pin gets a copy of the nearest leaf buffer, so that no leaf is loaded with a macro pin. The copy
# is driven from the level of the tree that clocks the macro macro_clock_advance_ps ahead of the core registers:
# its inputs ask 50 ps of hold against 34 ps of clock-to-output at FF, which took about five hold buffers an
# input with the macros level with their flops, and its read paths, the slowest in the block, gain the same time.
# A leaf serves a macro only if its input traces back to the macro's own clock port through buffers alone: the
# nearest leaf can sit behind a clock gate, or on the other clock's tree.
proc leaf_root {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "NULL" }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}
# The net that drives a buffer's input, and those above it up to the tree's root, without the port's net
proc tree_nets_above {inst} {
  set nets {}
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    lappend nets $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
    set net [[$driver findITerm A] getNet]
  }
  return $nets
}
set macro_drivers {}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst getFirstOutput]
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { incr sinks }
  }
  if {$sinks > 0} { lappend leaves [list $inst [leaf_root $inst]] }
}
set index 0
foreach pair $macro_clocks {
  lassign $pair iterm net
  lassign [centre_of [$iterm getBBox]] pin_x pin_y
  set nearest ""
  set best 1e30
  set nearest_any ""
  set best_any 1e30
  foreach entry $leaves {
    lassign $entry leaf root
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_any} {
      set best_any $distance
      set nearest_any $entry
    }
    if {$root ne $net} continue
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  # The first full pass took the nearest leaf of any kind; such a choice is logged where it differs
  lassign $nearest_any leaf root
  if {$leaf ne $nearest} {
    set root_name [expr {$root eq "NULL" ? "a clock gate" : [$root getName]}]
    puts "cts: [[$iterm getInst] getName]: nearest leaf [$leaf getName] is behind $root_name, not taken"
  }
  if {$nearest eq ""} { error "cts: no ungated leaf of [$net getName] for [[$iterm getInst] getName]" }
  puts "cts: [[$iterm getInst] getName] takes a copy of [$nearest getName] on [$net getName]"
  set driver [odb::dbInst_create $block [$nearest getMaster] macro_clkbuf_$index]
  set leaf_net [odb::dbNet_create $block macro_clk_$index]
  $leaf_net setSigType CLOCK
  [$driver findITerm A] connect [[$nearest findITerm A] getNet]
  lappend macro_drivers [list $driver [tree_nets_above $nearest] [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  [$driver getFirstOutput] connect $leaf_net
  $iterm connect $leaf_net
  # Placed just outside the macro's halo, level with the pin
  set macro [$iterm getInst]
  set box [$macro getBBox]
  set offset [expr {round(($macro_halo + 1.0) * [$block getDefUnits])}]
  set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $offset : [$box xMax] + $offset}]
  $driver setLocation $x $pin_y
  $driver setPlacementStatus PLACED
  incr index
}
puts "cts: $index macro leaf drivers"
global_connect

proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival < 1e10} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} { error "cts: no clock arrival at the registers of $clock" }
  return [expr {$sum / $count}]
}

# Each macro driver then takes the level of the tree whose arrival at the macro comes closest to
# macro_clock_advance_ps before the core registers' mean, judged on every level in turn
estimate_parasitics -placement
set target [expr {[mean_arrival core_clk] - $macro_clock_advance_ps}]
set levels [tcl::mathfunc::max {*}[lmap entry $macro_drivers {llength [lindex $entry 1]}]]
set arrivals [dict create]
for {set level 0} {$level < $levels} {incr level} {
  foreach entry $macro_drivers {
    lassign $entry driver nets
    set net [lindex $nets [expr {min($level, [llength $nets] - 1)}]]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $net
  }
  estimate_parasitics -placement
  foreach entry $macro_drivers {
    lassign $entry driver nets pin
    dict set arrivals [$driver getName] $level [get_property $pin arrival_max_rise]
  }
}
foreach entry $macro_drivers {
  lassign $entry driver nets pin
  set best 0
  dict for {level arrival} [dict get $arrivals [$driver getName]] {
    if {abs($arrival - $target) < abs([dict get $arrivals [$driver getName] $best] - $target)} { set best $level }
  }
  set net [lindex $nets [expr {min($best, [llength $nets] - 1)}]]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $net
  puts [format "cts: %s on %s, %d levels above its leaf, %.1f ps against a target of %.1f at SS" \
    [get_full_name $pin] [$net getName] $best [dict get $arrivals [$driver getName] $best] $target]
}

# The fabric tree is delayed to the core tree's mean arrival
# The fabric tree is small and its registers were clocked about 100 ps (FF) to 160 ps (SS) before the core's. In
# shift mode one test clock drives both trees, and the gap failed hold on every path between the domains and at
# the ports, whose budgets count from the mean arrival of all registers. Buffers at the fabric root close it.
estimate_parasitics -placement
set fabric_root [[$block findBTerm ahb_hclk] getNet]
set gap [expr {[mean_arrival core_clk] - [mean_arrival fabric_clk]}]
puts [format "cts: fabric tree %.1f ps before the core tree at SS" $gap]
set delays 0
while {$gap > $fabric_delay_tolerance_ps} {
  set loads [lmap iterm [$fabric_root getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clkbuf_fabric_delay_$delays]
  set net [odb::dbNet_create $block clknet_fabric_delay_$delays]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $fabric_root
  [$buffer getFirstOutput] connect $net
  $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set fabric_root $net
  incr delays
  estimate_parasitics -placement
  set gap [expr {[mean_arrival core_clk] - [mean_arrival fabric_clk]}]
}
puts [format "cts: %d delay buffers at the fabric root, %.1f ps left at SS" $delays $gap]

# Clock nets to 110 ps at SS, since B0 freezes the tree (flow/clock_slew.tcl)
source flow/clock_slew.tcl
puts "cts: [clock_slew_repair $clock_slew_target_ps $clock_slew_span_um 8] changes for clock slew"
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
global_connect

source flow/reorder.tcl

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Setup, then hold at both corners
# Repair keeps a margin for the extracted parasitics of the routed layout, which the placement estimate lacks.
estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $cts_setup_margin_ps -repair_tns 100 -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 20

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

report_worst_slack -max
report_worst_slack -min
# The shift mode's hold repair follows in its own session (cts_shift.tcl), which writes cts.odb
write_db $build_dir/cts_func.odb
