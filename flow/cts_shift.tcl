# Hold repair of edec in the shift mode's own constraints, after the tree and the functional repair
# In shift mode one test clock drives both trees, so the paths between the core and fabric registers and from the
# fabric registers to the ports are timed for hold there, while the functional constraints leave them to the
# crossing rules. The core tree runs later than the fabric tree, so these paths need delay that only this
# session sees. Setup in shift mode has a 10 ns period and is not at risk.
source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/cts_func.odb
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
# Clock wires as the tree stage estimates them (cts.tcl): the platform's figure is for M2
set_wire_rc -clock -layer M5
repair_settings

estimate_parasitics -placement
puts "cts_shift: before repair"
report_worst_slack -min
repair_timing -hold -hold_margin $shift_hold_margin_ps -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "cts_shift: after repair"
report_worst_slack -min
write_db $build_dir/cts.odb
