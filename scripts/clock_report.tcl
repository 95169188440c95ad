# Clock insertion delay and skew at the port registers and the macros of a clocked edec database
# Environment: DB (database), CORNER (SS or FF), SPEF (optional; else placement estimates), OUT (report file).
source flow/settings.tcl
set_thread_count $threads

set corner $::env(CORNER)
read_db $::env(DB)
# With the RVT Liberty, for the hold buffers that the post-route repair and B0 swap to their RVT twins
foreach lib [concat [cell_libs $corner [concat $place_flavours R]] $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# Clock nets route on M4 to M7, so their estimate takes M5 in place of the platform's M2 figure
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Registers and macros reached from a port through combinational cells, forward for inputs and backward for
# outputs, found on the database so that no timing arc is needed
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}
proc cone {ports direction} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  set nets [lmap port $ports {[$block findBTerm $port] getNet}]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set wanted [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$wanted} continue
        if {[sequential $inst]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          set onward [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$onward} { lappend next [$other getNet] }
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}
proc clock_pins_of {instances} {
  set pins {}
  foreach inst $instances {
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [get_property $pin is_clock]} { lappend pins $pin }
    }
  }
  return $pins
}
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return $names
}
proc capturing {patterns} { return [clock_pins_of [cone [ports_like $patterns] forward]] }
proc launching {patterns} { return [clock_pins_of [cone [ports_like $patterns] backward]] }
set macros [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set groups [list \
  "bitstream in"          [capturing {bs_valid bs_last bs_data*}] \
  "bitstream ready"       [launching {bs_ready}] \
  "reconstruction ready"  [capturing {se_ready cg_ready}] \
  "reconstruction out"    [launching {se_valid se_data* cg_valid cg_data*}] \
  "AHB in"                [capturing {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hwdata* ahb_hready}] \
  "AHB out and irq"       [launching {ahb_hrdata* irq}] \
  "macros"                [clock_pins_of $macros] \
  "all core registers"    [sta::all_registers -clock_pins -clock [get_clocks core_clk]] \
  "all fabric registers"  [sta::all_registers -clock_pins -clock [get_clocks fabric_clk]] \
]

set out [open $::env(OUT) w]
puts $out [format "corner %s, parasitics %s" $corner \
  [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? $::env(SPEF) : "placement estimate"}]]
puts $out [format "%-22s %6s %9s %9s %9s %9s" group pins "min ps" "mean ps" "max ps" "skew ps"]
set failures 0
foreach {name pins} $groups {
  if {[llength $pins] == 0} {
    puts $out [format "%-22s none found" $name]
    incr failures
    continue
  }
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e10} {
      puts $out [format "%-22s no clock arrival at %s" $name [get_full_name $pin]]
      incr failures
      continue
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} continue
  set least [tcl::mathfunc::min {*}$arrivals]
  set most [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $out [format "%-22s %6d %9.1f %9.1f %9.1f %9.1f" $name [llength $arrivals] $least $mean $most \
    [expr {$most - $least}]]
}
close $out
puts [exec cat $::env(OUT)]
if {$failures} {
  error "clock_report: $failures groups or pins without a clock arrival"
}
