# Top views for the chip: Liberty of one corner and the abstract LEF, from the last
# routed database. One corner a session, as for the lane views, so that the fast view
# keeps its own clock-to-output.

if {[llength $::env(CORNERS)] != 1} {
  error "write_top_abstract: name exactly one corner in CORNERS, not '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1

# The top's constraints set a driving cell on every input, which write_timing_model
# would count into every arc, so the command does nothing while they are read.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(FLOW_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner -cell_name $::env(DESIGN_NAME) \
  $view_dir/$::env(DESIGN_NAME)_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef
