# Further rounds of the incremental route after a timing ECO, each a check and a route in openroad sessions of their
# own (eco_round.tcl), until the checker finds nothing to route again or eco_max_rounds have run
# Environment: FROM (checkpoint), PREFIX (the ECO's name), ROUND (the first round's number). The count left by the
# last round stays in REPORT_DIR/PREFIX_left.txt.
# A round seldom ends clean at once: the router cannot see the held wires' own corners and line ends, and about a
# fifth of the nets that a round routes came to lie too close to one (eco_check_nets), so the count falls by
# rounds.
source flow/settings.tcl
source flow/eco_route.tcl

set first $::env(ROUND)
set left_file $report_dir/$::env(PREFIX)_left.txt
proc eco_step {round step} {
  set ::env(ROUND) $round
  set ::env(STEP) $step
  exec openroad -exit -no_splash flow/eco_round.tcl >@ stdout 2>@ stderr
  set in [open $::left_file]
  set left [string trim [read $in]]
  close $in
  return $left
}
for {set round $first} {$round < $first + $eco_max_rounds} {incr round} {
  set left [eco_step $round check]
  if {$left == 0} break
  eco_step $round route
}
puts "$::env(PREFIX): checked [expr {min($round, $first + $eco_max_rounds - 1) - $first + 1}] times, $left left"
