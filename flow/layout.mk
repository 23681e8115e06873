# Settings from placement on, shared by scl_lane and feshie_scl

# Placement
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan chains, stitched by location once the flops are placed
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# Clock tree
# Timing repair waits for the SDC to be read again with the built tree, in the POST_CTS hook.
# The flow unsets SDC_FILE by then, so the hook gets the path as FLOW_SDC.
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export FLOW_SDC               = $(SDC_FILE)

# Routing
export GDS_ALLOW_EMPTY = fakeram.*
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
