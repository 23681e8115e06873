# After global placement of the top (POST_GLOBAL_PLACE_TCL of feshie_scl only)

# RAW pass-through stages near each end of the die
# Only wire lies between the pass-through's two register stages, so global placement
# sees the same wire length anywhere on the line from the west pins to the east pins,
# and in run top-o it put both stages in the middle (x 258 to 474 um). The first stage
# then stood about 320 um from its input pins, with 400 ps of the period spent outside,
# and its paths were the worst at sign-off (-42.3 ps). Each stage moves into a band
# RAW_BAND_UM wide centred at RAW_STAGE_FRACTION and at one minus that of the die's
# width, keeping the order of its cells in x and their y. Detailed placement then
# legalises them, and design repair buffers the longer wire between the stages, which
# has the whole period.
proc raw_stage_move {pattern centre_um} {
  set block [ord::get_db_block]
  set micron [$block getDefUnits]
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && ![$inst isFixed]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    error "top_raw_place: no cell matches $pattern"
  }
  set xs {}
  foreach inst $cells {
    lappend xs [lindex [$inst getLocation] 0]
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set band [expr {$::env(RAW_BAND_UM) * $micron}]
  set start [expr {$centre_um * $micron - $band / 2.0}]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {int($start + double($x - $low) / max(1, $high - $low) * $band)}] $y
  }
  puts [format "top_raw_place: %d cells from x %.1f..%.1f um to %.1f..%.1f um" [llength $cells] \
    [expr {$low / double($micron)}] [expr {$high / double($micron)}] \
    [expr {$start / $micron}] [expr {($start + $band) / $micron}]]
}

set raw_die_um [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDefUnits])}]
raw_stage_move {^u_raw\.(data_a|valid_a)(\\\[|\$)} [expr {$::env(RAW_STAGE_FRACTION) * $raw_die_um}]
raw_stage_move {^u_raw\.(raw_out_data|valid_b|u_gate_b)(\\\[|\$|\.)} [expr {(1 - $::env(RAW_STAGE_FRACTION)) * $raw_die_um}]
estimate_parasitics -placement

# Scan chains by location, as in every level
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
