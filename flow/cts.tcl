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
proc centroid {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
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
# is driven from macro_clock_advance levels above that leaf, so the macro is clocked ahead of the flops around it:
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
# The net that drives a buffer's input, or the one the given number of tree levels above it
proc tree_net_above {inst levels} {
  set net [[$inst findITerm A] getNet]
  for {set level 0} {$level < $levels} {incr level} {
    if {[llength [$net getBTerms]]} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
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
  [$driver findITerm A] connect [tree_net_above $nearest $macro_clock_advance]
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
