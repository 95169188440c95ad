# A further round of the incremental route after a timing ECO, in a session of its own (eco_route_round)
# Environment: FROM (checkpoint, written back), PREFIX (the ECO's name), ROUND. The count of violations and
# markers left goes to REPORT_DIR/PREFIX_left.txt.
source flow/settings.tcl
source flow/eco_route.tcl
set_thread_count $threads

set prefix $::env(PREFIX)
read_db $build_dir/$::env(FROM).odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set left [eco_route_round $report_dir/${prefix}_drc_round$::env(ROUND).rpt $prefix $::env(ROUND)]
write_db $build_dir/$::env(FROM).odb
set out [open $report_dir/${prefix}_left.txt w]
puts $out $left
close $out
