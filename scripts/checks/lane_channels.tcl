# Width of the plain channels between neighbouring lanes in the top

source [file join [file dirname [info script]] common.tcl]

set check "lane channels"
set path [input_path TOP_ODB build/flow/feshie_scl/results/asap7/feshie_scl/base/6_final.odb]
set block [open_block $check $path feshie_scl]

# Lane boxes
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "scl_lane"} {
    continue
  }
  if {![$inst isPlaced]} {
    input_fail $check "[$inst getName] is not placed in $path"
  }
  set box [$inst getBBox]
  lappend lanes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set names [lsort -dictionary [lmap lane $lanes {lindex $lane 0}]]
if {$names ne {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}} {
  input_fail $check "expected scl_lane instances u_lane0 to u_lane7 in $path, found [llength $names]: $names"
}

# Rows, by overlap in y
set rows {}
set row {}
set row_top 0
foreach lane [lsort -integer -index 2 $lanes] {
  if {[llength $row] && [lindex $lane 2] >= $row_top} {
    lappend rows $row
    set row {}
  }
  lappend row $lane
  set row_top [expr {max($row_top, [lindex $lane 4])}]
}
lappend rows $row
if {[llength $rows] != 2 || [llength [lindex $rows 0]] != 4 || [llength [lindex $rows 1]] != 4} {
  input_fail $check "the lanes in $path are not two rows of four ([join [lmap row $rows {llength $row}] { and }])"
}

# Gaps between horizontal neighbours
set limit 12.0
set widest -1e9
set narrowest 1e9
set words {}
foreach row [lreverse $rows] side {north south} {
  set gaps {}
  set previous {}
  foreach lane [lsort -integer -index 1 $row] {
    if {$previous ne {}} {
      set gap [um $block [expr {[lindex $lane 1] - [lindex $previous 3]}]]
      set widest [expr {max($widest, $gap)}]
      set narrowest [expr {min($narrowest, $gap)}]
      lappend gaps [format "%s-%s %.2f" [string range [lindex $previous 0] 2 end] [string range [lindex $lane 0] 2 end] $gap]
    }
    set previous $lane
  }
  lappend words "$side [join $gaps {, }]"
}

# The spine is wider than any plain channel by design, so it is reported and not judged.
set south_top [tcl::mathfunc::max {*}[lmap lane [lindex $rows 0] {lindex $lane 4}]]
set north_bottom [tcl::mathfunc::min {*}[lmap lane [lindex $rows 1] {lindex $lane 2}]]
set spine [um $block [expr {$north_bottom - $south_top}]]

# A negative gap is an overlap, not a narrow channel.
set ok [expr {$widest <= $limit && $narrowest >= 0}]
puts [format "%s: widest %.2f um of 6 in %s (%s), limit %.0f um; the spine between the rows (%.2f um) is not a plain channel and is not judged: %s" \
  $check $widest [file tail $path] [join $words {; }] $limit $spine [expr {$ok ? "PASS" : "FAIL"}]]
exit [expr {$ok ? 0 : 1}]
