# Register clock pins on a branch net of the clock tree, moved onto a leaf
# In run lane-full-m the tree left one register of the coefficient store
# (u_coef_store.hcoef_luma[25]) on the branch net of the gated tap clock, beside nine
# leaf buffers. Its clock pin read 74.1 ps at SS and 69.6 ps at TT against sign-off's
# 60 ps, after the timing ECO had sized the branch buffer up to BUFx16f, because the
# slew comes from the branch wire. A register clock pin over ECO_CLOCK_PIN_SLEW ps at SS
# on a net that also drives clock buffers moves onto the output net of the nearest of
# those buffers. Only the two nets are routed again. Starts from ECO_START (its .odb,
# .sdc and .spef) and writes 6_1_fill.odb, or eco_route.odb when its route needs
# another try (eco_route.tcl).

set results $::env(RESULTS_DIR)
set start $::env(ECO_START)
file delete $results/eco_route.odb $results/eco_route.sdc

source $::env(SCRIPTS_DIR)/load.tcl
load_design $start.odb $start.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $results/$start.spef

set block [ord::get_db_block]
set limit $::env(ECO_CLOCK_PIN_SLEW)
set moves {}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set output [$inst findITerm Y]
    set output_net "NULL"
    if {$output ne "NULL"} {
      set output_net [$output getNet]
    }
    if {$output_net ne "NULL" && [$output_net getSigType] eq "CLOCK"} {
      lappend leaves $output
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $leaves] == 0} continue

  foreach iterm $registers {
    set name "[[$iterm getInst] getName]/CLK"
    set slew [get_property [get_pins $name] slew_max]
    if {$slew <= $limit} continue
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set best 0
    foreach output $leaves {
      lassign [$output getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $output
        set best $distance
      }
    }
    set leaf_net [$nearest getNet]
    lappend moves [list $iterm $net $leaf_net]
    puts [format "eco_clock_leaf: %s at %.1f ps moved from %s to %s, %.1f um away" $name $slew \
      [$net getName] [$leaf_net getName] [expr {$best / double([$block getDefUnits])}]]
  }
}

if {[llength $moves] == 0} {
  puts "eco_clock_leaf: no register clock pin over $limit ps on a branch net"
}

remove_fillers
global_route -start_incremental
source $::env(REPO_ROOT)/flow/scripts/eco_route_try.tcl
set touched [dict create]
foreach move $moves {
  lassign $move iterm net leaf_net
  $iterm disconnect
  $iterm connect $leaf_net
  dict set touched [$net getName] $net
  dict set touched [$leaf_net getName] $leaf_net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -resistance_aware

set clean [eco_route_try $block $::env(REPORTS_DIR)/eco_route_drc.rpt [expr {$::env(ECO_ROUTE_TRIES) <= 1}]]
eco_route_write $results $clean
