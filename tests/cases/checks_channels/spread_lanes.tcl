# Placed top with u_lane3 moved 6 um east, so the channel west of it is 14 um wide

set source $::env(SOURCE_ODB)
set out $::env(OUT_ODB)
read_db $source

set block [ord::get_db_block]
set lane [$block findInst u_lane3]
set step [expr {6 * [$block getDefUnits]}]
set origin [$lane getLocation]
set status [$lane getPlacementStatus]
$lane setPlacementStatus PLACED
$lane setLocation [expr {[lindex $origin 0] + $step}] [lindex $origin 1]
$lane setPlacementStatus $status

file mkdir [file dirname $out]
write_db $out
