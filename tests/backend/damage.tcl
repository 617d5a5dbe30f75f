# Damaged copy of a database for the self-test: a third of the cells swapped to SLVT

read_db $::env(DB)
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[incr index] % 3 || [$inst isDoNotTouch] || ![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base]} {
    continue
  }
  set slvt [$db findMaster ${base}_ASAP7_75t_SL]
  if {$slvt ne "NULL" && ![string match TAPCELL* $name] && [$inst swapMaster $slvt]} {
    incr swapped
  }
}
puts "damage: $swapped cells swapped to SLVT"
write_db $::env(BAD_DB)
