# Lanes in two rows of four along the spine, west to east

set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDefUnits]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "scl_lane"} {
    lappend lanes [$inst getName]
  }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 8} {
  error "top_lanes: expected 8 scl_lane blocks, found [llength $lanes]"
}

set lane_master [[ord::get_db] findMaster scl_lane]
set lane_width [expr {double([$lane_master getWidth]) / $micron}]
set lane_height [expr {double([$lane_master getHeight]) / $micron}]
set pitch [expr {$lane_width + $::env(LANE_CHANNEL)}]
set west [expr {double([$core xMin]) / $micron}]
set south [expr {double([$core yMin]) / $micron}]
set north [expr {double([$core yMax]) / $micron - $lane_height}]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]

# Each lane's x is a whole number of M5 pitches, so its M5 pins land on the top's M5
# tracks. With the plain pitch of 179.982 um, lanes 2 and 3 were 30 nm off the tracks and
# 311 of their pins had no access point.
set m5_pitch [expr {double([[[$block getTech] findLayer M5] getPitch]) / $micron}]

# Even lanes go north mirrored (MX) and odd lanes south (R0), so every lane has its pins
# on the edge that faces the spine.
set index 0
foreach name $lanes {
  set column [expr {$index / 2}]
  set x [expr {floor(($west + $column * $pitch) / $m5_pitch + 1e-6) * $m5_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $x $north] -orientation MX -exact
  } else {
    place_macro -macro_name $name -location [list $x $south] -orientation R0 -exact
  }
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  $inst setHalo $halo $halo $halo $halo 0
  puts [format "top_lanes: %-24s %s at %8.3f" $name [$inst getOrient] [expr {double([[$inst getBBox] xMin]) / $micron}]]
  incr index
}

