# Macros and the power grid's special wiring of an ECO database against its start
# Environment: START (the database the ECO began from), DB (the database after it), OUT (optional report file).

foreach variable {START DB} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "frozen_layout: $variable is not set" }
  if {![file exists $::env($variable)]} { error "frozen_layout: no database $::env($variable)" }
}

read_db $::env(DB)
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START)
set blocks [list start [[$start_db getChip] getBlock] eco [ord::get_db_block]]

# One line for each macro: name, master, origin, orientation and placement status
proc macros {block} {
  set lines {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getOrigin] x y
    lappend lines [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort $lines]
}

# One line for each shape of a supply net's special wiring and of its pins
proc grid {block} {
  set lines {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set shape "via [$via getName]"
        } else {
          set shape "[[$box getTechLayer] getName] [$box getWireShapeType]"
        }
        lappend lines "$name $shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend lines "$name pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  return [lsort $lines]
}

proc compare {what before after} {
  set removed {}
  set added {}
  set index [dict create]
  foreach line $after { dict set index $line 1 }
  foreach line $before {
    if {[dict exists $index $line]} {
      dict unset index $line
    } else {
      lappend removed $line
    }
  }
  set added [dict keys $index]
  set result {}
  if {[llength $removed] || [llength $added]} {
    lappend result "FAIL $what: [llength $removed] of [llength $before] changed or removed, [llength $added] new"
    foreach line [lrange $removed 0 4] { lappend result "  start: $line" }
    foreach line [lrange $added 0 4] { lappend result "  eco:   $line" }
  } else {
    lappend result "PASS $what: [llength $before] unchanged"
  }
  return $result
}

set start_block [dict get $blocks start]
set eco_block [dict get $blocks eco]
set start_macros [macros $start_block]
set start_grid [grid $start_block]
if {![llength $start_macros]} { error "frozen_layout: no macros in $::env(START)" }
if {![llength $start_grid]} { error "frozen_layout: no supply wiring in $::env(START)" }

set lines [list "frozen_layout: $::env(DB) against $::env(START)"]
lappend lines {*}[compare macros $start_macros [macros $eco_block]]
lappend lines {*}[compare "power grid shapes" $start_grid [grid $eco_block]]
puts [join $lines \n]
if {[info exists ::env(OUT)] && $::env(OUT) ne ""} {
  file mkdir [file dirname $::env(OUT)]
  set file [open $::env(OUT) w]
  puts $file [join $lines \n]
  close $file
}
if {[lsearch -glob $lines FAIL*] >= 0} { exit 1 }
