# A copy of an edec database with BUFx12f buffers added under the ECO's name form hold_<prefix>_<n>, enough of them
# to take the hold buffers past 10% of the standard-cell area even if the database has no other hold buffer
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
if {$master eq "NULL"} { error "hold_buffers_eco_bad: no BUFx12f master" }

set cell_area 0.0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
  set cell_area [expr {$cell_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
}
set buffer_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set count [expr {int(ceil($cell_area / 8.0 / $buffer_area))}]

for {set n 0} {$n < $count} {incr n} {
  odb::dbInst_create $block $master hold_bad_$n
}
puts "hold_buffers_eco_bad: $count buffers hold_bad_<n> added to [format %.1f $cell_area] um2 of standard cells"
write_db $::env(OUT)
