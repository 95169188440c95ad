# Pin tables of a finished edec database, by edge, layer and order, as reStructuredText for the integration notes
# Environment: DB, OUT, COMMIT (the commit the database was built from)

foreach variable {DB OUT COMMIT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "pin_tables: $variable is not set" }
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# Edge and position of each signal pin: along the west and east edges from the south, along the south edge from the
# west
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
  if {[llength $boxes] != 1} { error "pin_tables: [$bterm getName] has [llength $boxes] shapes, not one" }
  set box [lindex $boxes 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  } else {
    error "pin_tables: [$bterm getName] is not on an edge of the die"
  }
  lappend pins [list $edge $position [$bterm getName] [[$box getTechLayer] getName] [string tolower [$bterm getIoType]]]
}

# Port group of a pin, as its label in the summary: a bus by its name, single pins by their interface
proc group {name} {
  regsub {\[\d+\]$} $name {} base
  switch -glob -- $base {
    clk - rst_n { return "``clk``, ``rst_n``" }
    ahb_hclk - ahb_hresetn { return "``ahb_hclk``, ``ahb_hresetn``" }
    ahb_hrdata - ahb_hwdata - ahb_haddr - bs_data - se_data - cg_data - scan_in - scan_out { return "``$base``" }
    ahb_* - irq { return "AHB control, ``irq``" }
    bs_* { return "``bs_valid``, ``bs_ready``, ``bs_last``" }
    se_* { return "``se_valid``, ``se_ready``" }
    cg_* { return "``cg_valid``, ``cg_ready``" }
    default { return "``$base``" }
  }
}

proc table {columns rows} {
  set widths {}
  foreach column $columns { lappend widths [string length $column] }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  lappend lines [string trimright [join [lmap column $columns width $widths {format %-${width}s $column}] "  "]]
  lappend lines $rule
  foreach row $rows {
    lappend lines [string trimright [join [lmap cell $row width $widths {format %-${width}s $cell}] "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

set lines [list ".. Written by scripts/pin_tables.tcl from the final database of commit $::env(COMMIT). Do not edit." ""]
lappend lines "Pins" "----" ""
lappend lines "The tables below are read from the final database of commit $::env(COMMIT). Positions are the pin's"
lappend lines "centre in um from the die's south-west corner, along the west and east edges from the south and along"
lappend lines "the south edge from the west. Each pin is a rectangle on the die edge, and the LEF abstract gives its"
lappend lines "exact shape. The north edge has no pins." ""

# Summary by edge and group, in order along the edge
proc by_start {first second} {
  set a [tcl::mathfunc::min {*}[dict get $::spans $first]]
  set b [tcl::mathfunc::min {*}[dict get $::spans $second]]
  return [expr {$a < $b ? -1 : $a > $b ? 1 : 0}]
}
set summary {}
foreach pin $pins {
  lassign $pin edge position name layer
  set key [list $edge [group $name]]
  dict lappend spans $key $position
  dict lappend layers $key $layer
}
foreach edge {west east south north} {
  foreach key [lsort -command by_start [dict keys $spans]] {
    if {[lindex $key 0] ne $edge} continue
    set positions [dict get $spans $key]
    lappend summary [list $edge [lindex $key 1] [llength $positions] [join [lsort -unique [dict get $layers $key]] ", "] \
      [format %.3f [tcl::mathfunc::min {*}$positions]] [format %.3f [tcl::mathfunc::max {*}$positions]]]
  }
}
lappend lines "By edge and group:" "" [table {edge ports pins layers "from (um)" "to (um)"} $summary] ""

# Every pin in order along its edge
foreach edge {west east south} {
  set rows {}
  set order 0
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge position name layer direction
    lappend rows [list [incr order] "``$name``" $direction $layer [format %.3f $position]]
  }
  if {![llength $rows]} continue
  set title "[string totitle $edge] edge"
  lappend lines $title [string repeat ~ [string length $title]] ""
  lappend lines [table {order pin direction layer "position (um)"} $rows] ""
}

# Supply pins: the straps of each supply net's pins, by layer
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
  foreach layer [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]] {
    set straps [lsort -real -index 0 [lmap box $boxes {
      if {[[$box getTechLayer] getName] ne $layer} continue
      list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box xMax] - [$box xMin]) / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
    }]]
    set centres [lmap strap $straps {lindex $strap 0}]
    set pitches [lsort -unique [lmap first [lrange $centres 0 end-1] second [lrange $centres 1 end] {
      format %.3f [expr {$second - $first}]
    }]]
    lappend supplies [list "``[$bterm getName]``" $layer [llength $straps] \
      [join [lsort -unique [lmap strap $straps {format %.3f [lindex $strap 1]}]] ", "] [join $pitches ", "] \
      [format "%.3f to %.3f" [lindex $centres 0] [lindex $centres end]] \
      [format "%.3f to %.3f" [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 2}]] \
        [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 3}]]]]
  }
}
if {![llength $supplies]} { error "pin_tables: no supply pins in $::env(DB)" }
lappend lines "Supply pins" "~~~~~~~~~~~" ""
lappend lines "Each supply pin is a set of vertical straps. Positions are in um." ""
lappend lines [table {net layer straps "width" pitch "x of centres" "y extent"} $supplies] ""

set file [open $::env(OUT) w]
puts -nonewline $file [join $lines \n]
close $file
puts "pin_tables: [llength $pins] pins written to $::env(OUT)"
