# Detailed routing of edec on M2 to M7
source flow/settings.tcl

# Detailed routing is most of the flow's time, so it takes more threads than the other stages, pinned so that a
# run repeats, and leaving a few cores for work beside it
set_thread_count $route_threads

read_db $build_dir/groute.odb
read_guides $build_dir/route.guide
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The first full pass stopped the router after two iterations (32 and 57 minutes), with 3,632 violations left,
# most of them on M2 and M3. This pass routes with more capacity held back on those layers and a lower placement
# density, and bounds the router at 16 iterations, so that the whole sign-off run fits after it; the router stops
# earlier once no violation is left.
set iterations 15
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $iterations -save_guide_updates -verbose 1

write_db $build_dir/routed.odb
