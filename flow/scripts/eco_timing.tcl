# Timing ECO on the routed database
# Cells on failing setup paths are resized or moved to a faster threshold, with no new
# buffers, and hold misses get delay buffers. Only the nets of new, changed or moved
# cells are routed again. The flow's routed database is kept as 6_final_pre_eco and is
# always the start, so the stage can be run again. It writes 6_1_fill.odb, from which
# the final report and the GDS are made again.

set results $::env(RESULTS_DIR)
if {![file exists $results/6_final_pre_eco.odb]} {
  foreach suffix {odb sdc spef} {
    file copy $results/6_final.$suffix $results/6_final_pre_eco.$suffix
  }
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final_pre_eco.odb 6_final_pre_eco.sdc
# The flow's stages set this themselves; without it a copy of run top-o got HB1xp67
# buffers from design repair, one of them 98 ps on a lane's output path.
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $results/6_final_pre_eco.spef

puts "eco_timing: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Cells as routed
set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Clock buffers whose loads break the slew limit take the next size up. In run top-o
# the RAW gate's branch buffer left its leaves' inputs over 200 ps at SS; design repair
# does not touch clock nets.
source $::env(REPO_ROOT)/flow/scripts/clock_insert.tcl
set clock_sized [clock_size_up_slow_drivers $::env(ECO_CLOCK_SLEW) 2 eco_timing]
puts "eco_timing: $clock_sized clock buffers sized up"

repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap \
  -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations -verbose

# Only new and resized cells may move while they are legalised. The tree's buffers are
# FIRM, so a clock buffer sized up is freed here, or it stays on the cells it now
# overlaps (DPL-0033 on a copy of run top-o).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {$status eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of every cell that is new, changed master or moved lose their wires, and so do
# the nets of the cells beside them. On a copy of run top-n the detailed router stopped
# in its second pass with DRT-1231 (a pin without an access point) on the SE pin of an
# untouched register, whose wires had been kept next to resized cells.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] &&
      [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  lappend changed $inst
}
set micron [$block getDefUnits]
set reach [expr {int($::env(ECO_NEIGHBOUR_UM) * $micron)}]
# cells by 10 um bins, so that each changed cell looks only at its own bin and those around it
set bin [expr {10 * $micron}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
}
set near {}
foreach inst $changed {
  set box [$inst getBBox]
  dict set near [$inst getName] $inst
  set bx [expr {[$box xMin] / $bin}]
  set by [expr {[$box yMin] / $bin}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {![dict exists $bins $key]} continue
      foreach other [dict get $bins $key] {
        set other_box [$other getBBox]
        if {[$other_box xMin] > [$box xMax] + $reach || [$other_box xMax] < [$box xMin] - $reach} continue
        if {[$other_box yMin] > [$box yMax] + $reach || [$other_box yMax] < [$box yMin] - $reach} continue
        dict set near [$other getName] $other
      }
    }
  }
}
set touched {}
dict for {name inst} $near {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Signal nets named in a detailed route's violation report
proc eco_report_nets {block report_file} {
  set nets {}
  if {![file exists $report_file]} {
    return $nets
  }
  set report [open $report_file]
  foreach name [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $report]]] {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  close $report
  return $nets
}

# Nets that the flow's detailed route left with violations are routed again too. In
# run top-p it ended after 30 passes with 16, all on cfg_addr[5], which it had taken
# along M6 over lane 2.
foreach net [eco_report_nets $block $::env(REPORTS_DIR)/5_route_drc.rpt] {
  dict set touched [$net getName] $net
  puts "eco_timing: [$net getName] had violations after the flow's route"
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_timing: [llength $changed] cells changed, [dict size $near] with their neighbours, [dict size $touched] nets to route again"

global_route -end_incremental

# A pin without an access point (DRT-1231) loses its net's wires too, and the route
# starts again, at most ECO_ROUTE_TRIES times. So do the nets of violations left at the
# end of a route: in run top-p the ECO's first route still ended with violations on
# cfg_addr[5].
set eco_drc $::env(REPORTS_DIR)/eco_route_drc.rpt
for {set try 1} {1} {incr try} {
  if {![catch {detailed_route -output_drc $eco_drc -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]} {
    set left [eco_report_nets $block $eco_drc]
    if {[llength $left] == 0} {
      break
    }
    if {$try >= $::env(ECO_ROUTE_TRIES)} {
      puts "eco_timing: violations left on [llength $left] nets after $try routes"
      break
    }
    foreach net $left {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco_timing: route $try left violations on [llength $left] nets, cleared, routing again"
    continue
  }
  if {$try >= $::env(ECO_ROUTE_TRIES) || ![string match *DRT-1231* $message]} {
    error "eco_timing: detailed route failed after $try tries: $message"
  }
  set cleared 0
  foreach word [regexp -all -inline {[^ \t\n'"()]+/[A-Za-z0-9_]+} $message] {
    set iterm [$block findITerm $word]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  if {$cleared == 0} {
    error "eco_timing: DRT-1231 named no pin with a routed net: $message"
  }
  puts "eco_timing: try $try stopped with DRT-1231, $cleared nets cleared, routing again"
}

filler_placement $::env(FILL_CELLS)
global_connect

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
