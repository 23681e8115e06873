# Share of SLVT cells in the lane and in the top's own logic

source [file join [file dirname [info script]] common.tcl]

set check "SLVT share"
set levels [list \
  scl_lane [input_path LANE_ODB build/flow/scl_lane/results/asap7/scl_lane/base/6_final.odb] \
  feshie_scl [input_path TOP_ODB build/flow/feshie_scl/results/asap7/feshie_scl/base/6_final.odb]]

# Count by level
set limit 25.0
set ok 1
set words {}
foreach {design path} $levels {
  set block [open_block $check $path $design]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![logic_cell $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    input_fail $check "$path has no standard cells"
  }
  set share [expr {100.0 * $slvt / $cells}]
  if {$share > $limit} {
    set ok 0
  }
  lappend words [format "%s %.1f%% (%d of %d cells, %s)" $design $share $slvt $cells [file tail $path]]
}

# Verdict
puts [format "%s: %s, lanes not counted in the top, limit %.0f%% at each level: %s" \
  $check [join $words {, }] $limit [expr {$ok ? "PASS" : "FAIL"}]]
exit [expr {$ok ? 0 : 1}]
