# Threshold swap on the routed database, with no new routing
# Cells on the worst path to each endpoint within ECO_SWAP_MARGIN ps of missing setup,
# and to each output within ECO_SWAP_PORT_MARGIN ps, move from the low threshold to the
# super-low one.
# A cell and its swapped twin share footprint and pins, so the wires stay as routed and
# only the final report and the GDS are made again. Run top-r after its second ECO round
# left one miss at sign-off: output setup -0.9 ps from u_lane6/scan_out[0] to
# scan_out[12], through buffers of the low threshold. It starts from the second
# round's final database (ECO_START) and writes 6_1_fill.odb.

set results $::env(RESULTS_DIR)
set start $::env(ECO_START)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $start.odb $start.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $results/$start.spef

# Clock cells keep their threshold: the tree stays as balanced
proc eco_on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set margin $::env(ECO_SWAP_MARGIN)
# Output ports get a margin of their own: this session's reference arrival at SS is not
# sign-off's, which read scan_out[12] at -0.9 ps where this session reads +18.0 ps.
set port_margin $::env(ECO_SWAP_PORT_MARGIN)
set db [ord::get_db]
# Cell names on the worst path to each endpoint found, read before the next search,
# which frees these paths
proc eco_path_cells {paths} {
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      lappend names [get_full_name [get_cells -of_objects [get_property $point pin]]]
    }
  }
  return $names
}
set swapped {}
foreach round {1 2 3} {
  set names [eco_path_cells [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]]
  lappend names {*}[eco_path_cells [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 200 -endpoint_path_count 1 -slack_max $port_margin]]
  set changed 0
  foreach inst_name [lsort -unique $names] {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || [dict exists $swapped $inst_name] || [eco_on_clock $inst]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base vt]} continue
    set twin [$db findMaster "${base}_ASAP7_75t_SL"]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    dict set swapped $inst_name [list $master [$twin getName]]
    incr changed
  }
  puts "eco_vt_swap: round $round, [llength [lsort -unique $names]] cells on paths within $margin ps, or $port_margin ps at an output; $changed swapped"
  if {$changed == 0} break
}
dict for {name masters} $swapped {
  puts "eco_vt_swap: $name [lindex $masters 0] -> [lindex $masters 1]"
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -to [all_outputs] -format end -group_path_count 5
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
