# Hold buffers of an edec database, by count and area against the standard cells and by the endpoint they serve
# Environment: DB (any placed or later database), LIMIT_PCT (most share of the standard-cell area), OUT (optional
# report file), PATTERNS (optional instance name patterns of the hold buffers; by default the repair's hold<n> and
# the ECO's hold_<prefix>_<n>).

foreach variable {DB LIMIT_PCT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "hold_buffers: $variable is not set" }
}
if {![string is double -strict $::env(LIMIT_PCT)]} { error "hold_buffers: LIMIT_PCT $::env(LIMIT_PCT) is not a number" }
if {![file exists $::env(DB)]} { error "hold_buffers: no database $::env(DB)" }
set limit_pct $::env(LIMIT_PCT)
set patterns {hold[0-9]* hold_*_[0-9]*}
if {[info exists ::env(PATTERNS)] && $::env(PATTERNS) ne ""} { set patterns $::env(PATTERNS) }

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
interp recursionlimit {} 20000

proc area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Standard cells, with fill, taps and end caps left out
set cell_count 0
set cell_area 0.0
set hold_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cell_count
  set cell_area [expr {$cell_area + [area $inst]}]
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend hold_buffers $inst
      break
    }
  }
}
if {$cell_count == 0} { error "hold_buffers: no standard cells in $::env(DB)" }

# Clock domains
# A register's domain is the clock port that its clock pin traces back to, through buffers, inverters and clock
# gates. A net's domains are those of the registers and macros in its fanin cone, which stops at them; input
# ports add none, since a crossing here is one between two of the block's own registers.
set clock_pin_names {CLK clk rclk wclk}
proc clock_iterm {inst} {
  foreach name $::clock_pin_names {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc clock_domain {net} {
  if {$net eq "NULL"} { return "" }
  set id [$net getId]
  if {[info exists ::clock_memo($id)]} { return $::clock_memo($id) }
  set ::clock_memo($id) ""
  set domain ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set domain [$bterm getName] }
  }
  set driver [driver_of $net]
  if {$domain eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set input [clock_iterm $inst]
    if {$input eq "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm; break }
      }
    }
    if {$input ne "NULL"} { set domain [clock_domain [$input getNet]] }
  }
  set ::clock_memo($id) $domain
  return $domain
}
proc data_domains {net} {
  if {$net eq "NULL"} { return {} }
  set id [$net getId]
  if {[info exists ::data_memo($id)]} { return $::data_memo($id) }
  set ::data_memo($id) {}
  set domains {}
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set clock [clock_iterm $inst]
    if {$clock ne "NULL"} {
      set domains [list [clock_domain [$clock getNet]]]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend domains {*}[data_domains [$iterm getNet]] }
      }
    }
  }
  set ::data_memo($id) [lsort -unique $domains]
  return $::data_memo($id)
}

# Endpoint classes
# The pins that a hold buffer's paths end on are found forward through logic and further hold buffers. A buffer
# takes the first class in the order below that one of them has. A crossing is a flop input whose own clock
# differs from a domain in the buffer's fanin cone. Other loads are output ports, scan enables and clock-gate
# enables.
set classes {macro scan crossing functional other}
set class_titles {
  macro      "macro data inputs"
  scan       "scan inputs"
  crossing   "crossings between clock domains"
  functional "functional flops"
  other      "other loads"
}
proc endpoint_kinds {net} {
  if {$net eq "NULL"} { return {} }
  set id [$net getId]
  if {[info exists ::endpoint_memo($id)]} { return $::endpoint_memo($id) }
  set ::endpoint_memo($id) {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend kinds "other port" }
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    set clock [clock_iterm $inst]
    if {[[$inst getMaster] isBlock]} {
      lappend kinds [expr {$pin in $::clock_pin_names ? "other macro clock" : "macro"}]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend kinds "other clock gate $pin"
    } elseif {$clock ne "NULL"} {
      switch -- $pin {
        SI { lappend kinds scan }
        D { lappend kinds [list flop [clock_domain [$clock getNet]]] }
        default { lappend kinds "other flop $pin" }
      }
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend kinds {*}[endpoint_kinds [$iterm getNet]] }
      }
    }
  }
  set ::endpoint_memo($id) [lsort -unique $kinds]
  return $::endpoint_memo($id)
}
proc buffer_class {inst} {
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input $iterm }
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$input eq "NULL" || $output eq "NULL"} { return [list other "other unconnected"] }
  set sources [data_domains [$input getNet]]
  set kinds [endpoint_kinds [$output getNet]]
  if {"macro" in $kinds} { return macro }
  if {"scan" in $kinds} { return scan }
  set flop 0
  foreach kind $kinds {
    lassign $kind type domain
    if {$type ne "flop"} continue
    set flop 1
    foreach source $sources {
      if {$source ne "" && $source ne $domain} { return crossing }
    }
  }
  if {$flop} { return functional }
  return [list other [lsort -unique [lmap kind $kinds {string range $kind 6 end}]]]
}

foreach class $classes {
  set count($class) 0
  set class_area($class) 0.0
}
set other_loads [dict create]
foreach buffer $hold_buffers {
  lassign [buffer_class $buffer] class loads
  incr count($class)
  set class_area($class) [expr {$class_area($class) + [area $buffer]}]
  foreach load $loads { dict incr other_loads $load }
}

# Report
set hold_area 0.0
foreach class $classes { set hold_area [expr {$hold_area + $class_area($class)}] }
set share [expr {100.0 * $hold_area / $cell_area}]
set lines {}
lappend lines "hold_buffers: $::env(DB), instances matching [join $patterns {, }]"
lappend lines [format "standard cells  %d, %.1f um2 (fill and taps left out)" $cell_count $cell_area]
lappend lines [format "%-34s %8s %10s %7s" class buffers "area um2" share]
foreach class $classes {
  lappend lines [format "%-34s %8d %10.1f %6.2f%%" [dict get $class_titles $class] $count($class) \
    $class_area($class) [expr {100.0 * $class_area($class) / $cell_area}]]
}
lappend lines [format "%-34s %8d %10.1f %6.2f%%" total [llength $hold_buffers] $hold_area $share]
if {[dict size $other_loads]} {
  lappend lines "other loads: [join [lmap {load number} $other_loads {format "%s %d" $load $number}] {, }]"
}
if {$share > $limit_pct} {
  lappend lines [format "FAIL hold buffers take %.2f%% of the standard-cell area, over %s%%" $share $limit_pct]
} else {
  lappend lines [format "PASS hold buffers take %.2f%% of the standard-cell area, limit %s%%" $share $limit_pct]
}
puts [join $lines \n]
if {[info exists ::env(OUT)] && $::env(OUT) ne ""} {
  file mkdir [file dirname $::env(OUT)]
  set file [open $::env(OUT) w]
  puts $file [join $lines \n]
  close $file
}
if {$share > $limit_pct} { exit 1 }
