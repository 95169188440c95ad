# Zone rounds of the incremental route after a timing ECO, each an openroad session of its own (eco_round.tcl with
# STEP=zone), until one leaves no routing violation or eco_zone_rounds have run
# Environment: FROM (checkpoint, written back by each round), PREFIX (the ECO's name), ROUND (the first round's
# number). The count left by the last round stays in REPORT_DIR/PREFIX_left.txt, and each round's log in
# REPORT_DIR/PREFIX_zone_roundN.log.
# A round whose router stops with DRT-1231 (a pin without access point; the fifth full pass's repair stopped so on a
# pin that it had not touched) has written nothing. The next round then takes up the wires of that pin's net first
# (ECO_DROP_PINS), so that the router lays it afresh with the round's other nets, as 'signoff help closing' advises.
source flow/settings.tcl
source flow/eco_route.tcl

set first $::env(ROUND)
set prefix $::env(PREFIX)
set left_file $report_dir/${prefix}_left.txt
set drop {}
set left -1
for {set round $first} {$round < $first + $eco_zone_rounds} {incr round} {
  set ::env(ROUND) $round
  set ::env(STEP) zone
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
  set pins [lmap {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    string map {\\[ [ \\] ]} $pin
  }]
  if {$failed || ![file exists $left_file]} {
    if {![llength $pins]} {
      puts "$prefix: zone round $round stopped: $message"
      exit 1
    }
    set drop [lsort -unique [concat $drop $pins]]
    puts "$prefix: zone round $round stopped with DRT-1231 at [join $pins]; the next round lays their nets afresh"
    continue
  }
  set in [open $left_file]
  set left [string trim [read $in]]
  close $in
  set drop {}
  if {$left == 0} break
}
if {$left < 0} {
  puts "$prefix: no zone round ended in $eco_zone_rounds"
  exit 1
}
puts "$prefix: [expr {min($round, $first + $eco_zone_rounds - 1) - $first + 1}] zone rounds, $left left"
