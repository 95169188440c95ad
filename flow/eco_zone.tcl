# The incremental route after a timing ECO, each round an openroad session of its own (eco_round.tcl): the first
# round (STEP=first) routes the nets that the ECO's session left without wires (eco_route), and zone rounds
# (STEP=zone) then run over the new routes and the nets beside them, until one leaves no routing violation or
# eco_zone_rounds have run
# Environment: FROM (checkpoint, written back by each round), PREFIX (the ECO's name), ROUND (the first round's
# number), FIRST_STEP (the first round's step: first, the default, or zone). The count left by the last round stays
# in REPORT_DIR/PREFIX_left.txt, and each round's log in REPORT_DIR/PREFIX_zone_roundN.log.
# A round whose router stops with DRT-1231 (a pin without access point; the fifth full pass's repair stopped so on a
# pin that it had not touched) has written nothing. The next round then takes up the wires of that pin's net first
# (ECO_DROP_PINS), so that the router lays it afresh with the round's other nets, as 'signoff help closing' advises.
# A zone round's own count of 0 is not the end: the router does not see the corners and line ends of the held
# wires at the zone's edge, and on the layer-adjustment trial's repair a zone round that ended at 0 left 182
# corner-spacing and end-of-line markers for sign-off's routing check, each between a net that the round routed
# and a held one. So a zone round that leaves 0 is followed by a check (STEP=check: the router's checker over the
# die in a session of its own, which found 209 markers there; the routed nets at them lose their wires, with a
# keep-out at each marker), and while a check finds any, by another zone round and another check. The rounds end
# at a check that finds nothing.
source flow/settings.tcl
source flow/eco_route.tcl

set first $::env(ROUND)
set prefix $::env(PREFIX)
set left_file $report_dir/${prefix}_left.txt
set drop {}
set left -1
set step first
if {[info exists ::env(FIRST_STEP)]} { set step $::env(FIRST_STEP) }
if {$step ni {first zone check}} { error "$prefix: FIRST_STEP must be first, zone or check, not $step" }
for {set round $first} {$round < $first + $eco_zone_rounds} {incr round} {
  set ::env(ROUND) $round
  set ::env(STEP) $step
  set ::env(ECO_DROP_PINS) [join $drop]
  set log $report_dir/${prefix}_zone_round$round.log
  file delete $left_file
  set failed [catch {exec openroad -exit -no_splash flow/eco_round.tcl > $log 2>@1} message]
  set in [open $log]
  set text [read $in]
  close $in
  foreach line [split $text \n] {
    if {[regexp "^$prefix:|DRT-0199|ERROR|Error" $line]} { puts $line }
  }
  # The names stay as the router prints them, which is how the database holds them (u_ctx.resident\[2138\]/SE):
  # taken out of their escapes, the next round's lookup found no such pin
  set pins [lmap {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] { set pin }]
  if {$failed || ![file exists $left_file]} {
    if {![llength $pins]} {
      puts "$prefix: round $round ($step) stopped: $message"
      exit 1
    }
    set drop [lsort -unique [concat $drop $pins]]
    puts "$prefix: round $round ($step) stopped with DRT-1231 at [join $pins]; the next round repeats it and lays\
      their nets afresh"
    continue
  }
  set in [open $left_file]
  set left [string trim [read $in]]
  close $in
  set drop {}
  # The first round's router cannot see the corners and line ends of held wires beside its new routes, so at least
  # one zone round follows it, and a check in a session of its own follows a zone round that ends at 0
  if {$step eq "check" && $left == 0} break
  set step [expr {$step eq "zone" && $left == 0 ? "check" : "zone"}]
}
if {$left < 0 || $step ne "check" || $left != 0} {
  puts "$prefix: no check found the route clean in $eco_zone_rounds rounds"
  exit 1
}
puts "$prefix: [expr {min($round, $first + $eco_zone_rounds - 1) - $first + 1}] rounds, $left left"
