# B0's data-net transition limit on every data net, at one corner
# The B0 constraints hold the data paths of every clock to 110 ps and leave the frozen clock network at A0's 150 ps
# (eco/constraints/b0_sdc.tcl), since OpenSTA holds a pin to the tightest limit that applies and a clock's
# data-path limit is the only way to spare the clock network. A net that no clock times, such as test_mode, which
# case analysis holds in both modes, is then held to 150 ps only. This check holds every net that is not a clock
# net to the limit: it reads the layout with the B0 constraints, sets the limit on the whole design, and fails on
# each pin over it on a data net. Pins on clock nets are counted and left to sign-off's clocks and electrical checks.
# Environment: DB, SPEF, SDC, CORNER (SS, TT or FF), LIMIT_PS, OUT (the report)
source flow/settings.tcl
set_thread_count 2

foreach name {DB SPEF SDC CORNER LIMIT_PS OUT} {
  if {![info exists ::env($name)]} { error "data_transition: $name is not set" }
}
set corner $::env(CORNER)
set limit $::env(LIMIT_PS)
read_db $::env(DB)
# B0 may hold RVT hold buffers and SLVT drivers besides A0's flavours
foreach lib [concat [cell_libs $corner {L SL R}] $macro_libs] {
  read_liberty $lib
}
source $platform/setRC.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_max_transition $limit [current_design]

file mkdir [file dirname $::env(OUT)]
set raw $::env(OUT).raw
report_check_types -max_slew -violators > $raw
set block [ord::get_db_block]
set data {}
set clock 0
set in [open $raw]
while {[gets $in line] >= 0} {
  if {![string match *VIOLATED* $line]} continue
  if {![regexp {^\s*(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)\s*$} $line -> name pin_limit slew slack]} {
    error "data_transition: unparsed line in $raw: $line"
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  set dbnet [expr {$net eq "" ? "NULL" : [$block findNet [get_full_name $net]]}]
  if {$dbnet ne "NULL" && [$dbnet getSigType] eq "CLOCK"} {
    incr clock
    continue
  }
  lappend data [list $name $slew]
}
close $in

set out [open $::env(OUT) w]
puts $out "data_transition: $corner, limit $limit ps on every data net, $::env(DB)"
puts $out "data_transition: [llength $data] data pins over the limit, $clock pins on clock nets over it"
foreach item [lsort -real -decreasing -index 1 $data] {
  puts $out "  [lindex $item 0] [lindex $item 1] ps"
}
close $out
puts "data_transition: $corner: [llength $data] data pins over $limit ps, $clock pins on clock nets over it"
if {[llength $data]} {
  puts "FAIL data pins over the limit: [llength $data] at $corner, the worst [lindex [lsort -real -decreasing -index 1 $data] 0]"
  exit 1
}
puts "data_transition: pass"
