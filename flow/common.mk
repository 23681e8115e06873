# Settings shared by scl_lane and feshie_scl

export REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR  := $(REPO_ROOT)/flow
export PLATFORM   = asap7

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = $(FLOW_DIR)/synth/synth.tcl
export ASAP7_USE_VT       = LVT SLVT
export CORNER             = WC
export ABC_CLOCK_PERIOD_IN_PS = 909

# The stock FA/HA map and ABC's quick pass before mapping leave the multiply-add trees
# too slow at SS, so both are off and ABC maps once, with the lookahead adders.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# The RTL instantiates ICGx1_ASAP7_75t_R, so the RVT sequential views and LEF come
# along for that one cell. The root Makefile bars every other RVT cell.
RVT_SEQ_SLOW = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
RVT_SEQ_FAST = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
RVT_SEQ_TYPICAL = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
RVT_LEF      = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Repair corners
export CORNERS = slow fast
export HOLD_SLACK_MARGIN = 10

# Floorplan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

# Placement and later stages
include $(FLOW_DIR)/layout.mk
