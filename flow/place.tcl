# Placement repair of edec at the slow corner, then legalization
source flow/settings.tcl
set_thread_count $threads

read_db $build_dir/global.odb
read_corners
read_sdc constraints/func.sdc
source $platform/setRC.tcl
repair_settings

# Scan outputs read 0 in mission mode
# A chain can end on a flop without a reset, whose output stays unknown after reset, so each scan_out is gated
# with test_mode.
set block [ord::get_db_block]
set test_mode_net [[$block findBTerm test_mode] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
for {set index 0} {$index < $scan_chains} {incr index} {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set chain_end [$scan_out getNet]
  set gated [odb::dbNet_create $block scan_out_gated_$index]
  $scan_out disconnect
  $scan_out connect $gated
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $gated
  # The chain's end keeps the port's net name otherwise, and the written netlist then ties the gate to the port
  $chain_end rename scan_chain_end_$index
  foreach iterm [$chain_end getITerms] {
    if {[$iterm isOutputSignal]} {
      $gate setLocation {*}[[$iterm getInst] getLocation]
    }
  }
  $gate setPlacementStatus PLACED
}

# One tie cell for each constant pin
# Synthesis leaves one tie cell of each kind, and the low one fed 387 pins across the macros' unused write data and
# mask bits, at a slew of 5.6 ns in the second pass.
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  repair_tie_fanout -separation 1 [lindex [get_lib_pins */$cell/$port] 0]
}

# Port buffers, then slew, capacitance and fanout
# The shift enable is freed for this step only, so that its net gets a buffer tree. Held at 0 again, it keeps the
# setup repair on the functional paths, as in sign-off's functional mode.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
set_case_analysis 0 [get_ports scan_en]

# buffer_ports leaves the scan outputs unbuffered, since test_mode holds their gates at a constant, so each gets
# a port buffer here, placed on its gate.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set port_net [$scan_out getNet]
  set drivers {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  if {[llength $drivers] != 1} { error "scan_out\[$index\] has [llength $drivers] drivers" }
  set driver [lindex $drivers 0]
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set inner [odb::dbNet_create $block scan_out_unbuffered_$index]
  $driver disconnect
  $driver connect $inner
  set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  incr added
}
puts "place: $added scan_out port buffers"

# Setup at the slow corner
# The pass limit bounds the effort on paths that the RTL leaves too deep for the period.
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes $repair_passes

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/placed.odb
