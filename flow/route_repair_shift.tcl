# Hold repair of the routed edec in the shift mode's own constraints, on its extracted parasitics
# This session comes first and writes the snapshot of the routed layout that the incremental route compares with.
source flow/settings.tcl
source flow/eco_route.tcl
set_thread_count $threads

read_db $build_dir/routed.odb
rename_port_registers
eco_snapshot $build_dir/repair_snapshot.txt
read_corners
set ::clock_tree_built 1
read_sdc constraints/scan_shift.sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which would leave the gated
# registers (the slice configuration among them) out of the repair. So the shift enable is held at 1 on the scan
# flops' own SE pins, where it selects the scan inputs as in sign-off's shift mode, and left free at the clock
# gates. Being a constant in that mode, its own paths are held out.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
set_false_path -from [get_ports scan_en]
source $platform/setRC.tcl
repair_settings

read_spef -corner ss $build_dir/routed.spef
read_spef -corner ff $build_dir/routed.spef
puts "route_repair_shift: before repair"
report_worst_slack -min
repair_timing -hold -hold_margin $route_hold_margin_ps -max_buffer_percent 5
puts "route_repair_shift: after repair"
report_worst_slack -min
write_db $build_dir/repair_shift.odb
