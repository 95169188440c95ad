# A copy of an edec database with one macro moved by 1 um and one M9 strap of VDD taken out
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getOrigin] x y
  $inst setPlacementStatus PLACED
  $inst setOrigin [expr {$x + $dbu}] $y
  $inst setPlacementStatus FIRM
  puts "frozen_layout_bad: [$inst getName] moved 1 um east"
  break
}

set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      odb::dbSBox_destroy $box
      set removed 1
      break
    }
  }
  if {$removed} break
}
if {!$removed} { error "frozen_layout_bad: no M9 strap on VDD" }
puts "frozen_layout_bad: one M9 strap of VDD taken out"

write_db $::env(OUT)
