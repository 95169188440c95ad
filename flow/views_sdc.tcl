# Hand-off SDC of one mode: the sign-off SDC with each mean-arrival reference written out as a register pin
# Environment: DB, SPEF, SDC (the mode's sign-off SDC), OUT, and MODEL (optional: the same without drivers, for the
# Liberty views).
source flow/settings.tcl
set_thread_count $threads

read_db $::env(DB)
# In the shift mode the clock gates pass their clock, as in sign-off (gate_timed_lib)
set gates_timed [string match *scan_shift* [file tail $::env(SDC)]]
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib [concat [cell_libs $corner {L R SL} $gates_timed] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(SPEF)
}

# The SDC is read as sign-off reads it, after the tree; at_mean_arrival then records the register it chose
set ::clock_tree_built 1
source $::env(SDC)
set chosen [lsort [array names ::clock_arrival::chosen]]
set references {}
if {![llength $chosen]} { error "views_sdc: $::env(SDC) takes no port budget from a mean clock arrival" }
foreach key $chosen {
  lassign [split $key ,] clock pin
  if {[dict exists $references $clock]} { error "views_sdc: two reference pins for $clock" }
  if {[llength [get_pins $pin]] != 1} { error "views_sdc: the reference pin $pin of $clock is not found by name" }
  dict set references $clock $pin
}

# Rewrite the SDC's text
set file [open $::env(SDC)]
set lines [split [string trimright [read $file]] \n]
close $file
set header "# Written by flow/views_sdc.tcl from $::env(SDC) and [file tail $::env(DB)]. Port budgets count from the\
  register pin nearest the clock's mean arrival at SS, TT and FF, written out below."
set output [list $header]
set last_clock [lindex [lsearch -all -regexp $lines {^create_clock }] end]
set used {}
set index -1
foreach line $lines {
  incr index
  if {[string match "source /opt/signoff/sdc.tcl*" $line]} continue
  if {[regexp {^(.*)\[at_mean_arrival (\S+)\](.*)$} $line -> before clock after]} {
    if {![dict exists $references $clock]} { error "views_sdc: no reference pin recorded for $clock" }
    set line "$before\[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]$after"
    lappend used $clock
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
    error "views_sdc: line [expr {$index + 1}] still needs the sign-off tool: $line"
  }
  lappend output $line
  if {$index == $last_clock} {
    lappend output "# The tree is built, so the clocks are propagated"
    lappend output "set_propagated_clock \[all_clocks\]"
  }
}
if {[lsort $used] ne [lsort [dict keys $references]]} {
  error "views_sdc: references for [dict keys $references], written for $used"
}

set file [open $::env(OUT) w]
puts $file [join $output \n]
close $file
puts "views_sdc: wrote $::env(OUT) with [join [lmap {clock pin} $references {format "%s at %s" $clock $pin}] {, }]"

# The Liberty views take the ports' drivers from the top, so their SDC leaves set_driving_cell out
if {[info exists ::env(MODEL)] && $::env(MODEL) ne ""} {
  set model [lsearch -all -inline -not -regexp $output {^set_driving_cell }]
  if {[llength $model] != [llength $output] - 1} { error "views_sdc: $::env(SDC) has no single set_driving_cell" }
  set file [open $::env(MODEL) w]
  puts $file [join $model \n]
  close $file
  puts "views_sdc: wrote $::env(MODEL) without set_driving_cell"
}
