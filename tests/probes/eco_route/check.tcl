# Incremental-route probe, last session: the router's checker over the whole routed probe layout, read afresh, as
# sign-off's routing check reads it; prints the count of markers
source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/probe.odb
drt::check_drc -output_file $report_dir/probe_check.rpt
set markers 0
set in [open $report_dir/probe_check.rpt]
while {[gets $in line] >= 0} {
  if {[string match "violation type:*" $line]} { incr markers }
}
close $in
puts "probe: $markers markers on the routed probe layout"
