# Incremental-route probe, first session: on a routed layout (SRC), a buffer in front of one load pin of each of
# NBUF signal nets, legalized with every other cell locked (eco_legalize), then the wires taken up as the post-route
# repair and B0 take them up (eco_route); the rounds of the route follow in eco_zone.tcl
source flow/settings.tcl
source flow/eco_route.tcl
set_thread_count $threads
read_db $::env(SRC)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*] { read_liberty $lib }
set block [ord::get_db_block]
eco_snapshot $build_dir/snapshot.txt
eco_read_snapshot $build_dir/snapshot.txt
set added 0
set index 0
foreach net [$block getNets] {
  incr index
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getITermCount] < 2 || $index % 3} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  }
  if {![llength $loads]} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [lindex $loads 0]] -buffer_name probe_$added \
    -net_name probe_net_$added
  incr added
  if {$added >= $::env(NBUF)} break
}
puts "probe: $added buffers inserted"
eco_legalize
eco_clear_clock_wires
check_placement -verbose
set left [eco_route probe]
write_db $build_dir/probe.odb
set out [open $report_dir/probe_left.txt w]
puts $out $left
close $out
puts "probe: $left nets left without wires for the rounds"
