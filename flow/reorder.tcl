# Scan chains reordered by clock leaf, after the tree is built
# Stitched by location before the tree, one chain runs through many leaves, and every shift step from an early
# leaf to a late one needed hold buffers. Each chain keeps its flops, its first and its last flop (so the chain
# record and the synchronizer rule stand), and its other flops are regrouped so that the flops on one leaf net
# follow each other, the groups in the order in which the chain first met them.

set block [ord::get_db_block]

proc scan_flop {inst} { return [string match SDFH* [[$inst getMaster] getName]] }

# The SI pins reached from a net through buffers alone
proc scan_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[scan_inputs [[$inst getFirstOutput] getNet]]
    }
  }
  return $found
}

proc chain_flops {index} {
  set bterm [$::block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} { error "reorder: no port scan_in\[$index\]" }
  set net [$bterm getNet]
  set flops {}
  while 1 {
    set next [scan_inputs $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} { error "reorder: chain $index forks after [llength $flops] flops" }
    set inst [[lindex $next 0] getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $flops] > 100000} { error "reorder: chain $index does not end" }
  }
  return $flops
}

# Buffers left without a load lose their output net and then their input's, if that is left unloaded too
proc prune_unloaded {net} {
  if {$net eq "NULL" || [$net getBTermCount] > 0} return
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
  set upstream [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  prune_unloaded $upstream
}

set links_before 0
set links_after 0
set pruned_nets {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set flops [chain_flops $index]
  set leaf [dict create]
  foreach inst $flops { dict set leaf $inst [[[$inst findITerm CLK] getNet] getName] }
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[dict get $leaf [lindex $flops $i]] ne [dict get $leaf [lindex $flops $i-1]]} { incr links_before }
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set groups [dict create]
  foreach inst [lrange $flops 1 end-1] { dict lappend groups [dict get $leaf $inst] $inst }
  set order [list $first]
  if {[dict exists $groups [dict get $leaf $first]]} {
    lappend order {*}[dict get $groups [dict get $leaf $first]]
    dict unset groups [dict get $leaf $first]
  }
  foreach inst [lrange $flops 1 end-1] {
    set key [dict get $leaf $inst]
    if {![dict exists $groups $key]} continue
    lappend order {*}[dict get $groups $key]
    dict unset groups $key
  }
  lappend order $last
  if {[llength $order] != [llength $flops] || [llength [lsort -unique $order]] != [llength $flops]} {
    error "reorder: chain $index lost flops in the regrouping"
  }
  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[dict get $leaf [lindex $order $i]] ne [dict get $leaf [lindex $order $i-1]]} { incr links_after }
  }
  # Each SI after the first takes its predecessor's QN net directly
  for {set i 1} {$i < [llength $order]} {incr i} {
    set si [[lindex $order $i] findITerm SI]
    set old [$si getNet]
    set new [[[lindex $order $i-1] findITerm QN] getNet]
    if {$new eq "NULL"} {
      set new [odb::dbNet_create $block "scan_link_[regsub -all {\W} [[lindex $order $i-1] getName] _]"]
      [[lindex $order $i-1] findITerm QN] connect $new
    }
    if {$old eq $new} continue
    $si disconnect
    $si connect $new
    lappend pruned_nets [$old getName]
  }
  if {[chain_flops $index] ne $order} { error "reorder: chain $index does not read back in its new order" }
}
foreach name [lsort -unique $pruned_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { prune_unloaded $net }
}
puts "reorder: shift steps between clock leaves $links_before before, $links_after after"
