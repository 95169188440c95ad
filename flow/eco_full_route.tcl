# The route after a timing ECO on a routed edec: every signal net's wires taken up and routed again from fresh guides,
# the clock nets' wires kept, in a session of its own
# Environment: FROM (checkpoint, written back), PREFIX (the ECO's name, whose REPORT_DIR/PREFIX_left.txt the ECO's
# session wrote). With no net left without wires there, the routed wires stand and the router does not run.
# The incremental route (eco_zone.tcl) held the wires that it did not route, and the router does not see the corners
# and line ends of held wires: on the seventh pass's repair its rounds ran on through checks that kept finding
# markers between routed and held nets, and on a trial's repair whose zone round had ended at 0, sign-off's routing
# check found 182. With no wire held, the router's own incremental mode visited every tile of the die in each pass,
# about as long as a pass of the whole route, and left the markers at old wires that it may not move in its first
# passes (runs/route_repair.rst). So the ECO's route is the whole detailed route again, on the ECO's placement, as
# 'signoff help closing' describes for ASAP7 ("destroying every wire and keeping the guides"). The clock nets keep
# their wires, so that the clock arrivals that the repair timed stay as they were extracted.
source flow/settings.tcl
source flow/eco_route.tcl
set_thread_count $route_threads

set prefix $::env(PREFIX)
set in [open $report_dir/${prefix}_left.txt]
set left [string trim [read $in]]
close $in
if {![string is integer -strict $left]} { error "$prefix: no count in ${prefix}_left.txt: '$left'" }
if {$left == 0} {
  puts "$prefix: no net without wires; the routed wires stand and the router does not run"
  exit 0
}

read_db $build_dir/$::env(FROM).odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set taken 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[$net getSigType] eq "CLOCK"} {
    incr kept
    continue
  }
  odb::dbWire_destroy $wire
  incr taken
}
puts "$prefix: $left nets without wires after the ECO, $taken signal nets' wires taken up, $kept clock nets keep theirs"

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $report_dir/${prefix}_congestion.rpt
eco_clear_pin_access
detailed_route -output_drc $report_dir/${prefix}_route_drc.rpt -droute_end_iter 15 -verbose 1
set violations [detailed_route_num_drvs]
puts "$prefix: the route left $violations routing violations"
write_db $build_dir/$::env(FROM).odb
set out [open $report_dir/${prefix}_left.txt w]
puts $out $violations
close $out
