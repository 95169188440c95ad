# One step of a further round of the incremental route after a timing ECO, in a session of its own
# (eco_reroute.tcl runs them)
# Environment: FROM (checkpoint, written back), PREFIX (the ECO's name), ROUND, STEP: check (the router's checker
# over the die, and the new nets at its markers lose their wires and get a keep-out; eco_check_nets), route (the
# routing of every net without wires; eco_route_round), first (the first round after the repair's edits, with the
# nets that eco_route named as ordinary routes; eco_first_round) or zone (the router's passes over the new routes
# and the nets beside them as ordinary routes, every other wire held; eco_zone_round). Each step writes a count to REPORT_DIR/PREFIX_left.txt: after a check, the
# nets without wires; after a route, the nets routed and the violations left, which the next check must look at.
# The two steps are sessions of their own: the checker builds the router's view of the die with every wire as an
# ordinary route, and a detailed_route in the same session then checked every wire of the die in each of its
# passes (10% of its first pass in 9 minutes on 4 threads, for 235 nets).
source flow/settings.tcl
source flow/eco_route.tcl
set_thread_count $threads

set prefix $::env(PREFIX)
set round $::env(ROUND)
read_db $build_dir/$::env(FROM).odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

if {$::env(STEP) eq "check"} {
  set rerouted [dict create]
  set in [open $report_dir/${prefix}_rerouted.txt]
  while {[gets $in name] >= 0} { dict set rerouted $name 1 }
  close $in
  lassign [eco_check_nets $report_dir/${prefix}_check_round$round.rpt $rerouted] markers nets
  puts "$prefix: round $round, the checker found $markers markers at nets that this ECO routed"
  puts "$prefix: [eco_destroy_wires $nets] nets at those markers lose their wires"
  set left 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} { incr left }
  }
  if {$left == 0} {
    puts "$prefix: [eco_clear_keepouts] keep-out obstructions taken off"
  }
} elseif {$::env(STEP) in {first zone}} {
  # Nets of pins at which an earlier session's router stopped with DRT-1231 are laid afresh (eco_zone.tcl)
  if {[info exists ::env(ECO_DROP_PINS)] && $::env(ECO_DROP_PINS) ne ""} {
    set nets {}
    # Split on blanks, not read as a Tcl list, which would take the escapes out of u_ctx.resident\[2138\]/SE
    foreach name [regexp -all -inline {\S+} $::env(ECO_DROP_PINS)] {
      set iterm [[ord::get_db_block] findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$prefix: pin $name not found" }
      lappend nets [$iterm getNet]
    }
    puts "$prefix: round $round takes up the wires of [eco_destroy_wires $nets] nets at pins without access"
  }
  if {$::env(STEP) eq "first"} {
    set left [eco_first_round $report_dir/${prefix}_drc_round$round.rpt $prefix $round]
  } else {
    set left [eco_zone_round $report_dir/${prefix}_drc_round$round.rpt $prefix $round]
  }
} else {
  set left [eco_route_round $report_dir/${prefix}_drc_round$round.rpt $prefix $round]
}
write_db $build_dir/$::env(FROM).odb
set out [open $report_dir/${prefix}_left.txt w]
puts $out $left
close $out
puts "$prefix: round $round, $::env(STEP) leaves $left"
