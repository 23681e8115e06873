# Lane macro row along the south edge, away from the spine

set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDefUnits]
set site_width 0.054

proc lane_macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set line_buffers [lane_macros_of fakeram_256x64]
set coefficients [lane_macros_of fakeram7_64x256]
if {[llength $line_buffers] != 5 || [llength $coefficients] != 1} {
  error "lane_macros: expected 5 fakeram_256x64 and 1 fakeram7_64x256, found [llength $line_buffers] and [llength $coefficients]"
}
lassign $line_buffers lb0 lb1 lb2 lb3 lb4
set coef [lindex $coefficients 0]

# Widths rounded up to whole sites, so that abutting macros stay on the site grid
set buffer_width [expr {ceil(16.72 / $site_width) * $site_width}]
set coef_width [expr {ceil(33.25 / $site_width) * $site_width}]
set pair_channel [expr {round(12.0 / $site_width) * $site_width}]
set coef_channel [expr {round(20.0 / $site_width) * $site_width}]

# Placed from the east edge back, so any spare width goes to the west channel
set east [expr {floor(double([$core xMax]) / $micron / $site_width + 1e-6) * $site_width}]
# The macro row starts at the first M4 track pitch inside the core, so the macros' M4
# pins stay on the tracks. Placed at the core's edge (0.27 um), some coefficient macro
# pins fell between tracks and detailed routing could not reach them (DRT-0255).
set m4_pitch [expr {double([[[$block getTech] findLayer M4] getPitch]) / $micron}]
set south [expr {ceil(double([$core yMin]) / $micron / $m4_pitch - 1e-6) * $m4_pitch}]
set xc [expr {$east - $coef_channel - $coef_width}]
set x4 [expr {$xc - $buffer_width}]
set x3 [expr {$x4 - $pair_channel - $buffer_width}]
set x2 [expr {$x3 - $buffer_width}]
set x1 [expr {$x2 - $pair_channel - $buffer_width}]
set x0 [expr {$x1 - $buffer_width}]
set west_channel [expr {$x0 - double([$core xMin]) / $micron}]
if {$west_channel < 8.0} {
  error "lane_macros: the core is too narrow, the west channel would be [format %.2f $west_channel] um"
}

# West to east: LB0 R0 | LB1 MY, 12 um, LB2 R0 | LB3 MY, 12 um, LB4 R0 | COEF MY, 20 um.
# MY puts the pins on the east edge, so the pairs face each other across shared channels.
# The line buffers stay together because the vertical filter reads all five, and COEF
# faces its own channel at the east edge, next to the window and horizontal filter.
set placement [list \
  $lb0 $x0 R0 \
  $lb1 $x1 MY \
  $lb2 $x2 R0 \
  $lb3 $x3 MY \
  $lb4 $x4 R0 \
  $coef $xc MY]
# Keep-out around each macro, the same as the row cut by tapcell
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]

foreach {name x orientation} $placement {
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $south] -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  $inst setHalo $halo $halo $halo $halo 0
  puts [format "lane_macros: %-40s %-8s at %8.3f %8.3f" $name [[$inst getMaster] getName] $x $south]
}
puts [format "lane_macros: west channel %.2f um" $west_channel]
