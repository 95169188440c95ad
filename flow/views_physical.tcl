# LEF abstract and netlists of a finished edec database
# Environment: DB, OUT_DIR
source flow/settings.tcl
set_thread_count $threads

read_db $::env(DB)
set out $::env(OUT_DIR)

# Every layer that holds wiring is blocked over the whole block, so the top routes nothing across it
write_abstract_lef -bloat_occupied_layers $out/edec.lef

# Fill and taps have no function, so the logical netlist leaves them out. The physical one keeps them and the
# supply connections, for LVS at the top.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/edec.v
write_verilog -include_pwr_gnd $out/edec_physical.v
