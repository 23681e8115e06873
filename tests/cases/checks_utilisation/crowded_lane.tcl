# Placed lane with 6,000 extra flip-flops, far over the planned utilisation

set source $::env(SOURCE_ODB)
set out $::env(OUT_ODB)
read_db $source

set block [ord::get_db_block]
set flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
for {set index 0} {$index < 6000} {incr index} {
  odb::dbInst_create $block $flop crowd_$index
}

file mkdir [file dirname $out]
write_db $out
