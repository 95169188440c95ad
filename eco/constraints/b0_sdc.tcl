# B0 constraints from A0's: the B0 hold uncertainty and data-net transition limit in place of A0's, every other
# line kept
# Usage: tclsh eco/constraints/b0_sdc.tcl constraints/MODE.sdc eco/constraints/MODE.sdc

lassign $argv source target
set in [open $source]
set text [read $in]
close $in

# The B0 transition figure, 110 ps, is the specification's data-net limit; the clock network is frozen and keeps
# A0's 150 ps. The sign-off tool's constraint check reads the design-wide limit (an SDC with 150 ps on the design
# and 110 ps on every clock's data paths failed it, "set_max_transition: 0.15 (at most 0.11)", in an early run of
# the B0 configuration), so the design-wide limit is 110 ps and every clock's clock paths take 150 ps.
set changes {
  {set_clock_uncertainty -hold 5 [all_clocks]} {set_clock_uncertainty -hold 10 [all_clocks]}
  {set_max_transition 150 [current_design]}
  "set_max_transition 110 \[current_design\]\nset_max_transition 150 -clock_path \[all_clocks\]"
}
foreach {old new} $changes {
  set count [llength [regexp -all -inline -indices -- [string map {[ \\[ ] \\] - \\-} $old] $text]]
  if {$count != 1} {
    puts stderr "b0_sdc: '$old' found $count times in $source, not once"
    exit 1
  }
  set text [string map [list $old $new] $text]
}

set lines [split $text \n]
set title [lindex $lines 0]
if {![regsub {^# edec } $title "# edec B0, " title]} {
  puts stderr "b0_sdc: $source has no title line"
  exit 1
}
set header [list $title "# Written by eco/constraints/b0_sdc.tcl from $source, which stays A0's; edit that, not this file."]
set out [open $target w]
puts -nonewline $out [join [concat $header [lrange $lines 1 end]] \n]
close $out
