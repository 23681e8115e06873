# Floorplan rules of scl_lane and feshie_scl on a placed database
#
# Run through the flow (make lane-check, make top-check), or alone:
#   CHECK_ODB=x.odb DESIGN_NAME=scl_lane MAX_ROUTING_LAYER=M6 openroad -exit scripts/check_floorplan.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}
proc pass {message} {
  puts "ok:   $message"
}
proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

foreach name {CHECK_ODB DESIGN_NAME MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_floorplan: $name is not set"
    exit 2
  }
}
if {![file readable $::env(CHECK_ODB)]} {
  puts "check_floorplan: cannot read $::env(CHECK_ODB)"
  exit 2
}
if {[catch {read_db $::env(CHECK_ODB)} message] || [ord::get_db_block] eq "NULL"} {
  puts "check_floorplan: $::env(CHECK_ODB) is not a database: $message"
  exit 2
}
set design $::env(DESIGN_NAME)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  puts "check_floorplan: $::env(CHECK_ODB) holds [$block getName], not $design"
  exit 2
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Limits
set limits_file [file join [file dirname [info script]] .. signoff $design.limits.toml]
if {![file readable $limits_file]} {
  puts "check_floorplan: cannot read $limits_file"
  exit 2
}
set handle [open $limits_file]
set limits [read $handle]
close $handle
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer]} {
  puts "check_floorplan: no top_layer in $limits_file"
  exit 2
}
set supply_layer $top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> supply_layer

# Planned macros, west to east within each row, and the pin edge
if {$design eq "scl_lane"} {
  set planned {
    fakeram_256x64 R0 fakeram_256x64 MY fakeram_256x64 R0 fakeram_256x64 MY
    fakeram_256x64 R0 fakeram7_64x256 MY
  }
  set rows {0}
} else {
  set planned {
    scl_lane MX scl_lane MX scl_lane MX scl_lane MX
    scl_lane R0 scl_lane R0 scl_lane R0 scl_lane R0
  }
  set rows {1 0}
}

# Routing layers
if {$::env(MAX_ROUTING_LAYER) eq $top_layer} {
  pass "signal routing ends on $top_layer"
} else {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the limits say $top_layer"
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set highest 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
        set highest [$layer getRoutingLevel]
      }
    }
  }
}
if {$design eq "scl_lane"} {
  set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
  if {$highest == 0} {
    fail "no power grid"
  } elseif {$highest > $supply_level} {
    fail "the power grid reaches routing level $highest, above $supply_layer"
  } else {
    pass "power grid ends at or below $supply_layer"
  }
}

# Macros: count, orientation and keep-out
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box yMin] [$box xMin] $inst]
  }
}
set ordered {}
foreach row $rows {
  set ys [lsort -integer -unique [lmap entry $macros {lindex $entry 0}]]
  set y [lindex $ys $row]
  foreach entry [lsort -integer -index 1 $macros] {
    if {[lindex $entry 0] == $y} {
      lappend ordered [lindex $entry 2]
    }
  }
}
if {[llength $macros] != [llength $planned] / 2 || [llength $ordered] != [llength $macros]} {
  fail "expected [expr {[llength $planned] / 2}] macros in [llength $rows] row(s), found [llength $macros]"
} else {
  set index 0
  foreach {master orientation} $planned {
    set inst [lindex $ordered $index]
    set found "[[$inst getMaster] getName] [$inst getOrient]"
    if {$found ne "$master $orientation"} {
      fail "macro [expr {$index + 1}] from the west is [$inst getName] ($found), planned $master $orientation"
    }
    incr index
  }
  pass "[llength $macros] macros checked against the planned masters and orientations"
}
set fenced 0
foreach entry $macros {
  set inst [lindex $entry 2]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "macro [$inst getName] has no halo"
    continue
  }
  set box [$inst getBBox]
  set reach [$inst getTransformedHalo]
  foreach inner [$block getInsts] {
    if {[[$inner getMaster] isBlock] || ![$inner isPlaced]} {
      continue
    }
    set cell [$inner getBBox]
    if {[$cell xMax] > [$reach xMin] && [$cell xMin] < [$reach xMax] && [$cell yMax] > [$reach yMin] && [$cell yMin] < [$reach yMax]} {
      fail "cell [$inner getName] lies in the keep-out of [$inst getName]"
      break
    }
  }
  incr fenced
}
if {$fenced == [llength $macros]} {
  pass "every macro has a halo with no cell inside"
}

# Lane pins and utilisation
if {$design eq "scl_lane"} {
  set misplaced 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
      fail "pin [$bterm getName] is not placed"
      incr misplaced
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne "M5" || [$box yMax] != [$die yMax]} {
          fail "pin [$bterm getName] is on $layer at ([format %.3f [um [$box xMin]]], [format %.3f [um [$box yMin]]]), not on the north edge on M5"
          incr misplaced
        }
      }
    }
  }
  if {$misplaced == 0} {
    pass "every signal pin is on the north edge on M5"
  }

  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilisation [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set summary [format "utilisation %.1f%% (cells %.0f um2, core %.0f um2, macros %.0f um2, outline %.2f x %.2f um)" \
    $utilisation $cell_area $core_area $macro_area [um [$die dx]] [um [$die dy]]]
  # The plan's 51% is on the routed lane. The tree, hold buffers and repair added 9% of
  # cell area from placement to routing in run lane-full-f, so the placed lane is held
  # to 51 / 1.09 = 46.8%, within 2 points.
  if {$utilisation < 44.8 || $utilisation > 48.8} {
    fail "$summary, outside 44.8 to 48.8% (51% routed)"
  } else {
    pass $summary
  }
}

# Scan chains
# Each scan_out is driven through one buffer by the last scan register of its chain.
if {[info exists ::env(SCAN_CHAINS)]} {
  set expected [llength $::env(SCAN_CHAINS)]
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      continue
    }
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set input [[$driver getInst] findITerm A]
    if {[string match BUF* [[[$driver getInst] getMaster] getName]] && $input ne "NULL"} {
      set driver [[$input getNet] getFirstOutput]
    }
    if {$driver ne "NULL" && [string match SDF* [[[$driver getInst] getMaster] getName]]} {
      incr chains
    }
  }
  if {$chains == $expected} {
    pass "$chains scan chains end on scan_out"
  } else {
    fail "$chains scan chains end on scan_out, expected $expected ($::env(SCAN_CHAINS))"
  }
} else {
  puts "note: scan chains are not stitched yet and were not counted"
}

if {[llength $failures]} {
  puts "check_floorplan: $design FAILED, [llength $failures] problem(s)"
  exit 1
}
puts "check_floorplan: $design passed"
