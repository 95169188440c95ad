# Settings of the incremental-route probe: the few that flow/eco_route.tcl, eco_round.tcl and eco_zone.tcl read,
# with edec's routing layers and global-route adjustments, for the small routed layout that run.sh builds
set threads 2
set build_dir build/edec
set report_dir $build_dir/reports
set platform $::env(FLOW_HOME)/platforms/asap7
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M2
set route_adjustments {M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.15 M7 0.15}
