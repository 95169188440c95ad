# A copy of an edec database whose hold buffers are all swapped to BUFx12f, which takes them past 10% of the
# standard-cell area
read_db $::env(DB)
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match {hold[0-9]*} $name] && ![string match {hold_*_[0-9]*} $name]} continue
  $inst swapMaster $master
  incr swapped
}
if {$swapped == 0} { error "hold_buffers_bad: no hold buffers in $::env(DB)" }
puts "hold_buffers_bad: $swapped hold buffers swapped to BUFx12f"
write_db $::env(OUT)
