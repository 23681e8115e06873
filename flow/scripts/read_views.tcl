# Hand-off views read back alone in OpenSTA, one mode a session
#   VIEW_LIBS="..." VIEW_DIR=... VIEW_NETLIST=... DESIGN_NAME=... SIGNOFF_MODE=func sta -no_splash -exit flow/scripts/read_views.tcl

set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)

# Liberty of the cells, then the block's own views
suppress_msg 1212
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
foreach corner {slow fast} {
  read_liberty $view_dir/${design}_$corner.lib
}

read_verilog $::env(VIEW_NETLIST)
if {![link_design $design]} {
  error "read_views: $design does not link"
}

read_sdc $view_dir/${design}_$::env(SIGNOFF_MODE).sdc
