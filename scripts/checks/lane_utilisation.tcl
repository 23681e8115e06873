# Utilisation of the routed lane against the planned 51%

source [file join [file dirname [info script]] common.tcl]

set check "lane utilisation"
set path [input_path LANE_ODB build/flow/scl_lane/results/asap7/scl_lane/base/6_final.odb]
set block [open_block $check $path scl_lane]

# Areas
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[logic_cell $master]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
set placeable [expr {$core_area - $macro_area}]
if {$cells == 0 || $placeable <= 0} {
  input_fail $check "$path has $cells standard cells and [format %.0f $placeable] um2 of core outside the macros"
}

# Verdict
set target 51.0
set tolerance 2.0
set ceiling 60.0
set utilisation [expr {100.0 * $cell_area / $placeable}]
set ok [expr {abs($utilisation - $target) <= $tolerance && $utilisation <= $ceiling}]
puts [format "%s: %.1f%% in %s (%.0f um2 of cells over %.0f um2 of core less %.0f um2 of macros, filler, decap and taps left out), limit %.0f%% +/- %.0f points and at most %.0f%%: %s" \
  $check $utilisation [file tail $path] $cell_area $core_area $macro_area $target $tolerance $ceiling [expr {$ok ? "PASS" : "FAIL"}]]
exit [expr {$ok ? 0 : 1}]
