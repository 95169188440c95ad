# A copy of an edec database whose hold buffers take well over 10% of the standard-cell area: each is swapped to
# BUFx24, and unconnected BUFx24 cells named as hold buffers (hold_bad_<n>) are added until the hold buffers take
# 15% of the area of all non-block cells. Swapping alone no longer sufficed once a layout had fewer hold buffers:
# on the twelfth pass's final database, 3,111 of them swapped to BUFx12f took 8.82%.
read_db $::env(DB)
set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster BUFx24_ASAP7_75t_L]
if {$master eq "NULL"} { error "hold_buffers_bad: no BUFx24_ASAP7_75t_L in the libraries" }
proc master_area {master} { return [expr {double([$master getWidth]) * [$master getHeight]}] }
set swapped 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[string match {hold[0-9]*} $name] || [string match {hold_*_[0-9]*} $name]} {
    $inst swapMaster $master
    set hold_area [expr {$hold_area + [master_area $master]}]
    incr swapped
  }
  set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
}
if {$swapped == 0} { error "hold_buffers_bad: no hold buffers in $::env(DB)" }
set added 0
while {$hold_area < 0.15 * $cell_area} {
  odb::dbInst_create $block $master hold_bad_$added
  set hold_area [expr {$hold_area + [master_area $master]}]
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr added
}
puts "hold_buffers_bad: $swapped hold buffers swapped to BUFx24, $added more added"
write_db $::env(OUT)
