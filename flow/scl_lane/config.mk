# scl_lane partition, placed eight times in feshie_scl

include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

export DESIGN_NAME     = scl_lane
export DESIGN_NICKNAME = scl_lane

LANE_MODULES = scl_pkg scl_lane scl_line_buffer scl_coef_store scl_window scl_filter \
               scl_clock_gate scl_sram_256x64 scl_sram_64x256
LANE_RTL ?= $(foreach m,$(LANE_MODULES),$(REPO_ROOT)/rtl/$(m).sv)
export VERILOG_FILES = $(LANE_RTL)
export SDC_FILE      = $(FLOW_DIR)/constraints/scl_lane.sdc

# Macros
MACRO_NAMES = fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef) $(RVT_LEF)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(RVT_SEQ_SLOW)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(RVT_SEQ_FAST)
# The typical view is only written for sign-off's typical corner at the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) $(RVT_SEQ_TYPICAL)

# Floorplan: the full width of the macro row, and the height that gives 51% utilisation
# on the routed lane (3,019 um2 of cells in run lane-full-c needed 13 more rows)
export LANE_WIDTH  ?= 171.99
export LANE_HEIGHT ?= 65.61
# The core stops four rows short of the north edge, so the M5 straps end before the pins,
# and starts one row above the south edge, where the first ground rail could not take vias
# to the straps (PSM-0069 at the final report).
export DIE_AREA     = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA    = 0 0.27 $(LANE_WIDTH) $(shell echo "$(LANE_HEIGHT) - 1.08" | bc)
export FOOTPRINT_TCL       = $(FLOW_DIR)/scripts/lane_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/lane_macros.tcl
export MACRO_ROWS_HALO_X   = 1.5
export MACRO_ROWS_HALO_Y   = 1.5
export MACRO_PLACE_HALO    = 1.5 1.5
export PDN_TCL             = $(FLOW_DIR)/scripts/lane_pdn.tcl

# Routing
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# Placement
export PLACE_DENSITY = 0.62

# Repair: hold inside a lane reads a few ps worse in flat timing than alone, so the
# lane keeps 6 ps more hold margin than the top
export HOLD_SLACK_MARGIN = 16

# Scan: two chains on isp_clk
export SCAN_CHAINS  = isp_clk:0 isp_clk:1
export SCAN_BAND_UM = 5
