# Constraints of one sign-off mode as plain SDC, from the last routed database
# write_sdc keeps the reference pin that at_mean_arrival chose for the port budgets, with
# the slow and fast corners loaded, so the file reads without the sign-off tool.

set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} {
  error "write_mode_sdc: SIGNOFF_MODE is func or shift, not '$mode'"
}
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
# The parasitics go in first, so that at_mean_arrival measures the routed tree as
# sign-off does.
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $view_dir/$::env(DESIGN_NAME)_$mode.sdc
