# Trial skew-1 (runs/twelfth_pass.rst), not part of the flow: port registers of core_clk brought towards their
# mean arrival on the tree's placement estimate. The trial sourced this file in flow/cts.tcl after the fabric tree's
# delay buffers, with port_balance_tolerance_ps 20 and port_balance_max_changes 40.
# The port budgets count from the mean arrival of the registers on port paths, and the architecture asks each of
# them within 30 ps of it. The tree builder balances a gated branch against the free tree coarsely: on the twelfth
# pass's tree the registers behind the FIFO's input gate and the reconstruction port's head gate were clocked
# 45 to 55 ps before the few free port registers at SS. Each gate whose port registers arrive earliest gets one
# clock buffer ahead of its clock pin at a time, while that brings the spread from the mean down.
# Needs: block, db, clock_buffers, port_balance_tolerance_ps, port_balance_max_changes.

proc port_registers {clock} {
  set cells {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
    set pin [get_property $path startpoint]
    if {[get_property $pin direction] eq "input"} continue
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  set pins {}
  foreach name [lsort -unique $cells] {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {![get_property $pin is_register_clock]} continue
      if {[get_property [get_property $pin clocks] full_name] ne $clock} continue
      lappend pins $pin
    }
  }
  return $pins
}

# The clock gate that a register's clock comes through, or {} for the free tree
proc clock_gate_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    set driver {}
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq {}} { return {} }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    set iterm {}
    foreach candidate [$inst getITerms] { if {[$candidate isInputSignal]} { set iterm $candidate } }
    if {$iterm eq {}} { return {} }
  }
  return {}
}

proc port_spread {pins} {
  set groups [dict create]
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e10} continue
    set sum [expr {$sum + $arrival}]
    incr count
    dict lappend groups [dict get $::port_gates [get_full_name $pin]] $arrival
  }
  set mean [expr {$sum / $count}]
  return [list $mean $groups]
}

estimate_parasitics -placement
set start [clock seconds]
set port_pins [port_registers core_clk]
set ::port_gates [dict create]
foreach pin $port_pins {
  set gate [clock_gate_of $pin]
  dict set ::port_gates [get_full_name $pin] [expr {$gate eq {} ? {} : [$gate getName]}]
}
puts [format "port_balance: %d port registers of core_clk behind %d clock gates (%d s)" [llength $port_pins] \
  [llength [lsort -unique [dict values $::port_gates]]] [expr {[clock seconds] - $start}]]
# The net a register's clock pin would take one level up the tree: the input net of the buffer or inverter pair
# that drives its net, or {} at a clock gate's output or the root
proc parent_net {iterm} {
  if {$iterm in $::port_held} { return {} }
  return [parent_net_of [$iterm getNet]]
}
proc parent_net_of {net} {
  set driver {}
  foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
  if {$driver eq {}} { return {} }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} { return {} }
  set input [$inst findITerm A]
  set parent [$input getNet]
  if {$parent eq "NULL" || [$parent getBTerms] ne {}} { return {} }
  return $parent
}

set ::port_held {}
set buffers 0
set pulled 0
set changes 0
while {$changes < $port_balance_max_changes} {
  lassign [port_spread $port_pins] mean groups
  set worst 0.0
  set early {}
  set early_arrival 1e10
  dict for {gate arrivals} $groups {
    foreach arrival $arrivals { set worst [expr {max($worst, abs($arrival - $mean))}] }
    set low [tcl::mathfunc::min {*}$arrivals]
    if {$gate ne {} && $low < $early_arrival} { set early $gate; set early_arrival $low }
  }
  # The latest register that can still take its clock one level up
  set late {}
  set late_arrival -1e10
  foreach pin $port_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival <= $late_arrival} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[parent_net $iterm] eq {}} continue
    set late $iterm
    set late_pin $pin
    set late_arrival $arrival
  }
  puts [format "port_balance: mean %.1f ps at SS, spread from it %.1f ps; earliest gated %.1f ps (%s), latest movable %.1f ps" \
    $mean $worst $early_arrival $early $late_arrival]
  if {$worst <= $port_balance_tolerance_ps} break
  set late_gap [expr {$late eq {} ? 0 : $late_arrival - $mean}]
  set early_gap [expr {$early eq {} ? 0 : $mean - $early_arrival}]
  if {max($late_gap, $early_gap) <= $port_balance_tolerance_ps} break
  if {$late_gap >= $early_gap} {
    # One level up the tree for the latest register, kept only if it lands no further from the mean
    set net [$late getNet]
    $late disconnect
    $late connect [parent_net_of $net]
    estimate_parasitics -placement
    set arrival [get_property $late_pin arrival_max_rise]
    if {abs($arrival - $mean) > abs($late_arrival - $mean)} {
      $late disconnect
      $late connect $net
      estimate_parasitics -placement
      lappend ::port_held $late
    } else {
      incr pulled
    }
  } else {
    # One buffer ahead of the earliest gate's clock pin
    set gate [$block findInst $early]
    set clock_pin [$gate findITerm CLK]
    set source [$clock_pin getNet]
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $clock_buffers 0]] clkbuf_port_delay_$buffers]
    set net [odb::dbNet_create $block clknet_port_delay_$buffers]
    $net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm A] connect $source
    [$buffer getFirstOutput] connect $net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    incr buffers
    estimate_parasitics -placement
  }
  incr changes
}
lassign [port_spread $port_pins] mean groups
set worst 0.0
dict for {gate arrivals} $groups { foreach arrival $arrivals { set worst [expr {max($worst, abs($arrival - $mean))}] } }
puts [format "port_balance: %d delay buffers ahead of clock gates, %d clock pins moved up the tree; mean %.1f ps at SS, spread from it %.1f ps" \
  $buffers $pulled $mean $worst]
