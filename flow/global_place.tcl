# Global placement of edec, timing driven, scan stitching by location, and a first legalization
source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/scan.odb
read_corners
read_sdc constraints/func.sdc
source $platform/setRC.tcl
repair_settings

# Timing-driven placement; CI's test command places without it (PLACE_TIMING_DRIVEN=0, in a build folder of its own),
# since its two repair passes take most of the stage's time and CI judges the constraints, taps, pins and chains
set timing_driven [expr {[info exists ::env(PLACE_TIMING_DRIVEN)] ? $::env(PLACE_TIMING_DRIVEN) : 1}]
global_placement {*}[expr {$timing_driven ? {-timing_driven} : {}}] -density $place_density -pad_left 1 -pad_right 1
source flow/stitch.tcl

# Legal placement, so that taps, halos and supplies can be judged here
detailed_placement
global_connect

write_db $build_dir/global.odb
