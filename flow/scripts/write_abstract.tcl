# Lane views for the top: Liberty of one corner, and the abstract LEF
# VIEW_STAGE picks the routed lane (final, with its extracted parasitics), the lane with
# its clock tree (cts) or the placed lane (place), both with estimated wires. The
# earlier ones let the top be synthesised, placed or given its tree before the lane is
# routed. VIEW_DATABASE names a routed database other than 6_final, such as the one
# kept after the first ECO step. One corner a session, because with several loaded
# every view gets the slow corner's clock-to-output, which would hide hold misses at
# the top.

if {[llength $::env(CORNERS)] != 1} {
  error "write_abstract: name exactly one corner in CORNERS, not '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set ::env(LANE_ABSTRACT) 1

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {$::env(VIEW_STAGE) eq "final"} {
  set database 6_final
  if {[info exists ::env(VIEW_DATABASE)]} {
    set database $::env(VIEW_DATABASE)
  }
  read_db $::env(RESULTS_DIR)/$database.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/$database.spef
} elseif {$::env(VIEW_STAGE) eq "cts"} {
  read_db $::env(RESULTS_DIR)/4_1_cts.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} elseif {$::env(VIEW_STAGE) eq "place"} {
  read_db $::env(RESULTS_DIR)/3_place.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
} else {
  error "write_abstract: VIEW_STAGE is place, cts or final, not '$::env(VIEW_STAGE)'"
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner -cell_name $::env(DESIGN_NAME) \
  $view_dir/$::env(DESIGN_NAME)_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef
