# feshie_scl top with eight placed scl_lane blocks

include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

export DESIGN_NAME     = feshie_scl
export DESIGN_NICKNAME = feshie_scl

# The lane is read from its Liberty view, so its own RTL stays out.
LANE_ONLY = scl_lane scl_line_buffer scl_coef_store scl_window scl_filter scl_sram_256x64 scl_sram_64x256
TOP_RTL ?= $(REPO_ROOT)/rtl/scl_pkg.sv \
           $(REPO_ROOT)/rtl/scl_late_pick.sv \
           $(filter-out $(foreach m,scl_pkg scl_late_pick $(LANE_ONLY),$(REPO_ROOT)/rtl/$(m).sv),$(wildcard $(REPO_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE      = $(FLOW_DIR)/constraints/feshie_scl.sdc

# No clock gates from synthesis at the top, only the ones in its RTL. In run top-k the
# synthesis pass had turned 16 enable groups into gates, among them the skid buffer's
# output register, whose enable comes from pix_out_ready: the gate's clock pin leads
# its registers by its own subtree, and that enable was the worst setup path (-130.7
# ps at SS). The top's own power was about 16 mW of 296 mW in that run.
export SYNTH_CLOCK_GATES = 0

# Lane views, one Liberty a corner. The root Makefile passes the placed lane's views for
# synthesis and placement, and the routed lane's from the clock tree on.
LANE_RESULTS ?= $(REPO_ROOT)/build/flow/scl_lane/results/asap7/scl_lane/base
LANE_VIEWS   ?= $(LANE_RESULTS)/views_final
export ADDITIONAL_LEFS = $(LANE_VIEWS)/scl_lane.lef $(RVT_LEF)
export ADDITIONAL_LIBS = $(LANE_VIEWS)/scl_lane_slow.lib $(RVT_SEQ_SLOW)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/scl_lane_slow.lib $(RVT_SEQ_SLOW)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/scl_lane_fast.lib $(RVT_SEQ_FAST)

# Floorplan: a 3:1 outline with two rows of four lanes, 8 um channels between lanes, and
# the spine between the rows taking the rest of the height. The core stops four rows short
# of the north edge, so the M7 straps end before the north pins, and starts one row above
# the south edge, where the first ground rail could not take vias.
export LANE_WIDTH    ?= 171.99
export LANE_CHANNEL  ?= 7.992
TOP_WIDTH  = $(shell echo "4 * $(LANE_WIDTH) + 3 * $(LANE_CHANNEL)" | bc)
TOP_HEIGHT = 237.06
export DIE_AREA  = 0 0 $(TOP_WIDTH) $(shell echo "$(TOP_HEIGHT) + 1.08" | bc)
export CORE_AREA = 0 0.27 $(TOP_WIDTH) $(TOP_HEIGHT)
export FOOTPRINT_TCL       = $(FLOW_DIR)/scripts/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_lanes.tcl
# The rows stop 4.1 um from a lane's side, so the 8 um channels between lanes hold no
# rows and no logic. With 1.5 um the placer put 297 cells (north pin buffers, repair and
# hold buffers) into the channels, and every north pin's net ran along the north edge to
# the centre channel's mouth instead of down M7 over the lanes (33 overflows at global
# route in run top-f).
export MACRO_ROWS_HALO_X   = 4.1
export MACRO_ROWS_HALO_Y   = 1.5
export MACRO_PLACE_HALO    = 1.5 1.5
export PDN_TCL             = $(FLOW_DIR)/scripts/top_pdn.tcl

# Routing
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Placement: the spine holds little logic for its size
export PLACE_DENSITY = 0.35
# The RAW pass-through's two stages move to a fifth and four fifths of the width after
# global placement, in 16 um bands (flow/scripts/top_raw_place.tcl, which then stitches
# the scan chains as in every level). At 0.3 (run top-p) the port paths missed setup by
# up to 51.1 ps at SS while the path between the stages, 285 um long, had 398.8 ps to
# spare. At 0.2 (run top-q) they still missed by 50.6 ps: the cause was not the distance
# but the buffers that global placement had put on the RAW nets while the stages stood in
# the middle, which the move left behind (the hook now takes them out). At 0.2 the port
# hops are 142 um and the middle one 427 um.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/top_raw_place.tcl
export RAW_STAGE_FRACTION    = 0.2
export RAW_BAND_UM           = 16
# The north pins' input buffers start at their pins above the north lanes and must move
# down into the spine, up to 67 um (250 rows), which the default 100 rows do not allow
# (68 cells left unplaced, DPL-0036). The limits below are in um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 400}

# Scan: chains 16 and 17 on isp_clk, 18 on cfg_clk; chains 0 to 15 are the lanes' own
export SCAN_CHAINS  = isp_clk:16 isp_clk:17 cfg_clk:18
export SCAN_BAND_UM = 8

# Clock tree: the top's gates are sized up first (flow/scripts/top_pre_cts.tcl), and
# its leaves are balanced to the 90th percentile of its registers' arrivals
# (flow/scripts/clock_balance_late.tcl)
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/top_pre_cts.tcl
export CLOCK_BALANCE_LATE = 0.9
# Clock loads further than 80 um from their driver get repeaters (BUFx8) first
export CLOCK_REPEAT_UM   = 80
export CLOCK_REPEAT_CELL = BUFx8_ASAP7_75t_L
# Clock buffers whose loads read more than 60 ps of slew at SS on placement estimates
# are sized up. Run top-o's RAW gate branch buffer read 158 ps there and 227 ps on the
# global route's wires, and six horizontal phase registers' clock pins read 73.7 ps at
# TT at sign-off (limit 60), so the TT limit is used at SS.
export CLOCK_NET_SLEW    = 60

# Repair after the tree
# Hold repair stopped at the resizer's buffer limit in runs top-g and top-h, so the top
# may use buffers up to 40% of its instances. Setup repair works on the worst 5% of the
# failing endpoints only: the remaining misses are clock gate enables that sizing cannot
# mend, and repairing them all took 45 of the tree stage's 64 minutes in run top-h.
export REPAIR_BUFFER_PERCENT = 40
export TNS_END_PERCENT       = 5
# Global routing runs without the flow's own repair. flow/scripts/post_grt.tcl repairs
# setup and hold with routed-wire estimates instead, in one call, before detailed
# routing, on the worst 20% of the failing endpoints (all of them took 35 minutes in
# run top-o). Run top-n read -91.6 ps there and -93.5 ps at sign-off, and its hold after
# a 10 ps margin there missed by up to 18.4 ps at sign-off. At 25 ps the hold repair of
# run top-o found 5,058 endpoints and had not ended after 30 minutes; run top-o went on
# with 15 ps.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GRT_SETUP_MARGIN = 10
export POST_GRT_HOLD_MARGIN  = 15
export POST_GRT_TNS_PERCENT  = 20
# Before that repair, flow/scripts/post_grt.tcl delays the clocks of registers that miss
# setup, by at most three BUFx4, keeping 20 ps of slack after them and of hold before
# them; registers on port paths stay 20 ps inside sign-off's port skew limit. In a trial
# on run top-o's tree it added 78 buffers in front of 64 registers.
export USEFUL_SKEW_MAX    = 3
export USEFUL_SKEW_MARGIN = 20
export USEFUL_SKEW_PORT_MARGIN = 20

# Global routing: M8 joins the global router's range with no capacity, so that it does
# not take M7 over the lanes as blocked, and the north pins' buffers move under their
# pins (flow/scripts/pre_grt.tcl); the range goes back to M7 for the detailed router.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/scripts/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_grt.tcl

# Detailed routing runs until it is clean, for at most 30 iterations. Run top-k stopped
# after the second iteration (36 min on 8 threads) with 2,146 violations, 197 of them
# shorts, which sign-off's routing and LVS checks failed; the later iterations only
# work on the boxes around the remaining violations.
export DETAILED_ROUTE_END_ITERATION = 30

# GDS: the lanes' layout goes into the top's
export ADDITIONAL_GDS += $(LANE_RESULTS)/6_final.gds

# Final report: the grid analysis needs M8 and M9 resistance
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/pre_final_report.tcl
