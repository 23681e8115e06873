# Settings from placement on, shared by scl_lane and feshie_scl

# Placement
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan chains, stitched by location once the flops are placed
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# Repair: slew is fixed to 20% under the limit, because routed wires come out longer
# than the placement estimate (one SRAM output reached 207.6 ps against 200 in run
# lane-full-c)
export SLEW_MARGIN = 20

# Clock tree
# Timing repair waits for the SDC to be read again with the built tree, in the POST_CTS hook.
# The flow unsets SDC_FILE by then, so the hook gets the path as FLOW_SDC.
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Leaf clusters of at most 20 um across: with the default size a BUFx8 leaf drove 18
# registers spread over 44 x 29 um, and 37 clock pins of the lane had 135 ps of slew at
# TT against sign-off's 60.
export CTS_CLUSTER_DIAMETER   = 20
export CTS_CLUSTER_SIZE       = 12
export FLOW_SDC               = $(SDC_FILE)

# Routing
# The clock gates are RVT, so their rows need RVT fillers beside them. The platform adds
# the SLVT fillers to this list.
FILL_MASTERS     = FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ \
                   DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_
export FILL_CELLS = $(addsuffix L,$(FILL_MASTERS)) $(addsuffix R,$(FILL_MASTERS))
export GDS_ALLOW_EMPTY = fakeram.*
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
