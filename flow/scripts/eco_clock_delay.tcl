# Clock delay in front of single registers, on the routed database
# Run top-x's route left one setup miss of 2.1 ps at SS, from the per-frame thresholds,
# whose gated clock arrives 113 ps after that of u_hctrl.u_lookahead.sheets[7], into
# that register. Sizing cannot take it up, since every cell on the path is of the
# super-low threshold already. Each register named in ECO_CLOCK_DELAY_REGISTERS (RTL
# name) gets an ECO_CLOCK_DELAY_CELL buffer in front of its clock pin. The step stops
# when a register's own paths would keep less than ECO_CLOCK_DELAY_MARGIN ps of setup
# or hold, so the register must have that room on both sides. Only the two clock nets
# are routed again. It starts from ECO_START and writes 6_1_fill.odb, or eco_route.odb
# when its route needs another try (eco_route.tcl).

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
set micron [$block getDefUnits]
set margin $::env(ECO_CLOCK_DELAY_MARGIN)

proc eco_find_register {block name} {
  foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[string first "$name\$" $plain] == 0} {
      return $inst
    }
  }
  error "eco_clock_delay: no register $name"
}

# Worst slack of a register's own paths: setup and hold into it, setup from it
proc eco_worst_slack {paths} {
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc eco_register_slacks {cell} {
  set inputs [get_pins -of_objects $cell -filter "direction==input"]
  set outputs [get_pins -of_objects $cell -filter "direction==output"]
  return [list \
    [eco_worst_slack [find_timing_paths -path_delay max -to $inputs]] \
    [eco_worst_slack [find_timing_paths -path_delay min -to $inputs]] \
    [eco_worst_slack [find_timing_paths -path_delay max -through $outputs]]]
}

proc eco_report_register {cell when} {
  lassign [eco_register_slacks $cell] setup_in hold_in setup_out
  puts [format "eco_clock_delay: %s %s, setup into it %+.1f ps, hold into it %+.1f ps, setup from it %+.1f ps" \
    [get_full_name $cell] $when $setup_in $hold_in $setup_out]
  return [list $setup_in $hold_in $setup_out]
}

puts "eco_clock_delay: before"
report_worst_slack -max
report_worst_slack -min

remove_fillers
global_route -start_incremental
source $::env(REPO_ROOT)/flow/scripts/eco_route_try.tcl

# Delay cells
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] 1
}
set touched [dict create]
foreach name $::env(ECO_CLOCK_DELAY_REGISTERS) {
  set inst [eco_find_register $block $name]
  set cell [get_cells [$inst getName]]
  eco_report_register $cell before

  set clock_iterm [$inst findITerm CLK]
  set clock_net [$clock_iterm getNet]
  lassign [$clock_iterm getAvgXY] found x y
  insert_buffer -buffer_cell $::env(ECO_CLOCK_DELAY_CELL) -load_pins [get_pins [get_full_name $cell]/CLK] \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name clock_delay -net_name clock_delay_net
  set delay_net [[$inst findITerm CLK] getNet]
  $delay_net setSigType CLOCK
  dict set touched [$clock_net getName] $clock_net
  dict set touched [$delay_net getName] $delay_net

  set slacks [eco_report_register $cell after]
  foreach slack $slacks {
    if {$slack < $margin} {
      error "eco_clock_delay: $name keeps less than $margin ps on one of its own paths"
    }
  }
}

# Legalise the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $routed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

eco_clear_wires [dict values $touched]
puts "eco_clock_delay: [dict size $touched] nets to route again"
global_route -end_incremental -resistance_aware

set clean [eco_route_try $block $::env(REPORTS_DIR)/eco_route_drc.rpt [expr {$::env(ECO_ROUTE_TRIES) <= 1}]]
eco_route_write $results $clean
