# Placed lane with every second LVT cell swapped for its SLVT twin

set source $::env(SOURCE_ODB)
set out $::env(OUT_ODB)
read_db $source

set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin] || [string match TAPCELL* $name]} {
    continue
  }
  if {[incr index] % 2 == 0} {
    $inst swapMaster [$db findMaster $twin]
  }
}

file mkdir [file dirname $out]
write_db $out
