# ECO detailed route again, in a new session, from the last try's eco_route.odb
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_route.odb eco_route.sdc
source $::env(REPO_ROOT)/flow/scripts/eco_route_try.tcl

set block [ord::get_db_block]
set last [expr {$::env(ECO_ROUTE_TRY) >= $::env(ECO_ROUTE_TRIES)}]
puts "eco_route: try $::env(ECO_ROUTE_TRY) of $::env(ECO_ROUTE_TRIES)"
set clean [eco_route_try $block $::env(REPORTS_DIR)/eco_route_drc.rpt $last]
eco_route_write $::env(RESULTS_DIR) $clean
