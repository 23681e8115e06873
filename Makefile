# Feshie-SCL: model, bench, flow and sign-off
# The ORFS do- targets of a stage are an ordered list, so they run with -j1 even when
# this Makefile runs levels side by side.

FLOW_HOME ?= /opt/orfs/flow
# Threads are pinned by level, because results repeat exactly only at a fixed count.
# Run lane-full-i was built with 8 and run top-s with 12.
LANE_CORES ?= 8
TOP_CORES  ?= 12
BUILD     ?= $(CURDIR)/build/flow
STAMPS    := $(BUILD)/stamps
JOBS      ?= 8

include flow/dont_use.mk

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DONT_USE_CELLS='$(DONT_USE)'
LANE = $(ORFS) NUM_CORES=$(LANE_CORES) DESIGN_CONFIG=$(CURDIR)/flow/scl_lane/config.mk WORK_HOME=$(BUILD)/scl_lane
TOP  = $(ORFS) NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(CURDIR)/flow/feshie_scl/config.mk WORK_HOME=$(BUILD)/feshie_scl

LANE_RESULTS = $(BUILD)/scl_lane/results/asap7/scl_lane/base
TOP_RESULTS  = $(BUILD)/feshie_scl/results/asap7/feshie_scl/base
# The top is built from synthesis to its route with the views of the lane after its
# first timing ECO (views_impl). Its ECO steps, hand-off views and sign-off read the
# views of the lane's last ECO step (views_final). The lane's later steps move its
# Liberty views by about 1 ps and leave its abstract LEF as it was, while the top takes
# close to four hours to route, so the top's own ECO takes up the difference.
# Synthesis writes the first database, and the lane's LEF in it stays to the end: run
# top-k, synthesised with the placed lane's views, read 12 differences from the routed
# lane's LEF. The early check of the test command synthesises the top apart, with the
# placed lane's views, in its own folder.
# TOP_VIEWS=cts builds the top on the views of the lane with its tree instead, before
# the lane is routed.
LANE_PLACED_VIEWS = $(LANE_RESULTS)/views_place
LANE_CTS_VIEWS    = $(LANE_RESULTS)/views_cts
LANE_IMPL_VIEWS   = $(LANE_RESULTS)/views_impl
LANE_ROUTED_VIEWS = $(LANE_RESULTS)/views_final
TOP_VIEWS ?= final
TOP_LATE_VIEWS = $(if $(filter cts,$(TOP_VIEWS)),$(LANE_CTS_VIEWS),$(LANE_IMPL_VIEWS))
TOP_EARLY = $(TOP) LANE_VIEWS=$(LANE_PLACED_VIEWS)
TOP_LATE  = $(TOP) LANE_VIEWS=$(TOP_LATE_VIEWS)
TOP_ECO   = $(TOP) LANE_VIEWS=$(LANE_ROUTED_VIEWS)

# Stage inputs
# A stage is redone when the content of its inputs changes, not their dates, so a fresh
# checkout over a kept build folder redoes nothing. The ORFS do- targets run a stage
# without looking at dates.
RTL_FILES      = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/feshie_scl.json'))['files']))")
LANE_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/scl_lane.json'))['files']))")
FLOW_COMMON    = flow/dont_use.mk flow/common.mk flow/synth/synth.tcl
LANE_SYNTH_IN  = $(LANE_RTL_FILES) $(FLOW_COMMON) flow/scl_lane/config.mk flow/constraints/scl_lane.sdc
LANE_FLOOR_IN  = flow/scripts/scan_swap.tcl flow/scripts/tie_cells.tcl flow/scripts/lane_macros.tcl flow/scripts/lane_pins.tcl flow/scripts/lane_pdn.tcl
LANE_PLACE_IN  = flow/layout.mk flow/scripts/scan_stitch.tcl flow/scripts/report_place.tcl flow/scripts/check_flow.tcl
LAYOUT_IN      = flow/layout.mk
CTS_IN         = flow/layout.mk flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/clock_balance.tcl flow/scripts/clock_insert.tcl
TOP_SYNTH_IN   = $(RTL_FILES) $(FLOW_COMMON) flow/feshie_scl/config.mk flow/constraints/feshie_scl.sdc
TOP_FLOOR_IN   = flow/scripts/scan_swap.tcl flow/scripts/tie_cells.tcl flow/scripts/top_lanes.tcl flow/scripts/top_pins.tcl flow/scripts/top_pdn.tcl
TOP_PLACE_IN   = flow/layout.mk flow/scripts/scan_stitch.tcl flow/scripts/top_raw_place.tcl flow/scripts/report_place.tcl flow/scripts/check_flow.tcl

.PHONY: FORCE
$(STAMPS)/%.sha: FORCE
	@scripts/stamp.sh $@ $(INPUTS_$*)

# Later tries of an ECO's detailed route, each in a session of its own
# (flow/scripts/eco_route_try.tcl): $(1) results folder, $(2) flow command, $(3) tries,
# $(4) log name
define eco_route_again
	for try in $$(seq 2 $(3)); do \
	  [ -f $(1)/eco_route.odb ] || break; \
	  $(2) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl ECO_ROUTE_TRY=$$try ECO_ROUTE_TRIES=$(3) RUN_LOG_NAME_STEM=$(4)_$$try || exit 1; \
	done; \
	test ! -f $(1)/eco_route.odb
endef

INPUTS_lane-synth = $(LANE_SYNTH_IN)
INPUTS_lane-floorplan = $(LANE_FLOOR_IN)
INPUTS_lane-place = $(LANE_PLACE_IN)
INPUTS_lane-cts = $(CTS_IN)
INPUTS_lane-route = $(LAYOUT_IN)
INPUTS_lane-final = $(LAYOUT_IN)
INPUTS_lane-eco = flow/scripts/eco_timing.tcl flow/scripts/eco_route_try.tcl flow/scripts/eco_route.tcl flow/scripts/clock_insert.tcl
INPUTS_lane-abstract = flow/scripts/write_abstract.tcl scripts/views_update.sh
INPUTS_lane-eco2 = flow/scripts/eco_clock_leaf.tcl flow/scripts/eco_route_try.tcl flow/scripts/eco_route.tcl
INPUTS_lane-eco3 = flow/scripts/eco_vt_swap.tcl
INPUTS_top-synth = $(TOP_SYNTH_IN)
INPUTS_top-floorplan = $(TOP_FLOOR_IN)
INPUTS_top-place = $(TOP_PLACE_IN)
INPUTS_top-cts = $(CTS_IN) flow/scripts/clock_balance_late.tcl flow/scripts/scan_restitch.tcl flow/scripts/top_pre_cts.tcl
INPUTS_top-route = $(LAYOUT_IN) flow/scripts/pre_grt.tcl flow/scripts/post_grt.tcl
INPUTS_top-final = $(LAYOUT_IN) flow/scripts/pre_final_report.tcl
INPUTS_top-skew = flow/scripts/eco_clock_delay.tcl flow/scripts/eco_route_try.tcl flow/scripts/eco_route.tcl
INPUTS_top-eco = flow/scripts/eco_timing.tcl flow/scripts/eco_route_try.tcl flow/scripts/eco_route.tcl flow/scripts/clock_insert.tcl
INPUTS_top-eco2 = flow/scripts/eco_timing.tcl flow/scripts/eco_route_try.tcl flow/scripts/eco_route.tcl flow/scripts/clock_insert.tcl
INPUTS_top-eco3 = flow/scripts/eco_vt_swap.tcl
INPUTS_top-eco5 = flow/scripts/eco_port_delay.tcl flow/scripts/eco_vt_swap.tcl
INPUTS_top-eco4 = flow/scripts/eco_port_hold.tcl flow/scripts/eco_timing.tcl flow/scripts/clock_insert.tcl flow/scripts/eco_vt_swap.tcl
INPUTS_top-abstract = flow/scripts/write_top_abstract.tcl flow/scripts/write_mode_sdc.tcl flow/scripts/read_views.tcl

.PHONY: lane-synth lane-floorplan lane-place lane-views-place lane-views-cts lane-views-impl lane-abstract lane-check lane-timing lane-cts lane-route lane-final lane-eco lane-eco2 lane-eco3 lane-clean
.PHONY: top-synth top-synth-early top-floorplan top-place top-check top-timing top-cts top-route top-final top-skew top-eco top-eco2 top-eco3 top-eco4 top-eco5 top-abstract top-clean

# scl_lane
lane-synth: $(LANE_RESULTS)/synth.done
$(LANE_RESULTS)/synth.done: $(STAMPS)/lane-synth.sha
	$(LANE) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

lane-floorplan: $(LANE_RESULTS)/floorplan.done
$(LANE_RESULTS)/floorplan.done: $(LANE_RESULTS)/synth.done $(STAMPS)/lane-floorplan.sha
	$(LANE) do-floorplan
	touch $@

# The placed lane must pass the flow's own checks before anything reads it
lane-place: $(LANE_RESULTS)/place.done
$(LANE_RESULTS)/place.done: $(LANE_RESULTS)/floorplan.done $(STAMPS)/lane-place.sha
	$(LANE) do-place
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_flow.tcl CORNERS=slow RUN_LOG_NAME_STEM=check_flow
	$(MAKE) --no-print-directory lane-timing
	touch $@

lane-timing:
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl REPORT_STAGE=3_3_place_gp CORNERS=slow RUN_LOG_NAME_STEM=timing_gp
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl REPORT_STAGE=3_place CORNERS=slow RUN_LOG_NAME_STEM=timing_place

lane-check: lane-place
	$(LANE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CHECK_ODB=$(LANE_RESULTS)/3_place.odb CORNERS=slow RUN_LOG_NAME_STEM=check_floorplan

lane-cts: $(LANE_RESULTS)/cts.done
$(LANE_RESULTS)/cts.done: $(LANE_RESULTS)/place.done $(STAMPS)/lane-cts.sha
	$(LANE) do-cts
	touch $@

lane-route: $(LANE_RESULTS)/route.done
$(LANE_RESULTS)/route.done: $(LANE_RESULTS)/cts.done $(STAMPS)/lane-route.sha
	$(LANE) do-route
	touch $@

lane-final: $(LANE_RESULTS)/final.done
$(LANE_RESULTS)/final.done: $(LANE_RESULTS)/route.done $(STAMPS)/lane-final.sha
	rm -f $(LANE_RESULTS)/6_final_pre_eco.*
	$(LANE) do-finish do-gds
	touch $@

# Timing ECO on the routed lane, then the final report and GDS again; the views are
# written from its database. The lane keeps 6 ps more hold margin than the top (10 ps),
# for flat timing. The routed lane of this RTL left one hold miss of 1.9 ps at FF and
# one data pin 0.2 ps over the slew limit at sign-off.
lane-eco: $(LANE_RESULTS)/eco.done
$(LANE_RESULTS)/eco.done: $(LANE_RESULTS)/final.done $(STAMPS)/lane-eco.sha
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=16 ECO_NEIGHBOUR_UM=2 ECO_ROUTE_TRIES=3 ECO_CLOCK_SLEW=180 ECO_CLOCK_PIN_SLEW=63 ECO_SLEW_MARGIN=10 RUN_LOG_NAME_STEM=eco_timing
	$(call eco_route_again,$(LANE_RESULTS),$(LANE),3,eco_route)
	$(LANE) do-6_report do-gds
	touch $@

# Views for the top, one session a corner, so that the fast view keeps its own
# clock-to-output
ABSTRACT = $(LANE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_abstract.tcl
lane-views-place: $(LANE_PLACED_VIEWS)/views.done
$(LANE_PLACED_VIEWS)/views.done: $(LANE_RESULTS)/place.done $(STAMPS)/lane-abstract.sha
	$(ABSTRACT) VIEW_STAGE=place VIEW_DIR=$(LANE_PLACED_VIEWS) CORNERS=slow RUN_LOG_NAME_STEM=views_place_slow
	$(ABSTRACT) VIEW_STAGE=place VIEW_DIR=$(LANE_PLACED_VIEWS) CORNERS=fast RUN_LOG_NAME_STEM=views_place_fast
	$(ABSTRACT) VIEW_STAGE=place VIEW_DIR=$(LANE_PLACED_VIEWS) CORNERS=typical RUN_LOG_NAME_STEM=views_place_typical
	touch $@

lane-views-cts: $(LANE_CTS_VIEWS)/views.done
$(LANE_CTS_VIEWS)/views.done: $(LANE_RESULTS)/cts.done $(STAMPS)/lane-abstract.sha
	$(ABSTRACT) VIEW_STAGE=cts VIEW_DIR=$(LANE_CTS_VIEWS) CORNERS=slow RUN_LOG_NAME_STEM=views_cts_slow
	$(ABSTRACT) VIEW_STAGE=cts VIEW_DIR=$(LANE_CTS_VIEWS) CORNERS=fast RUN_LOG_NAME_STEM=views_cts_fast
	touch $@

# The views that the top is built on, from the first timing ECO's database
LANE_IMPL_NEW = $(LANE_RESULTS)/views_impl_new
lane-views-impl: $(LANE_IMPL_VIEWS)/views.done
$(LANE_IMPL_NEW)/views.done: $(LANE_RESULTS)/6_final_eco1.odb $(STAMPS)/lane-abstract.sha
	rm -rf $(LANE_IMPL_NEW)
	$(ABSTRACT) VIEW_STAGE=final VIEW_DATABASE=6_final_eco1 VIEW_DIR=$(LANE_IMPL_NEW) CORNERS=slow RUN_LOG_NAME_STEM=views_impl_slow
	$(ABSTRACT) VIEW_STAGE=final VIEW_DATABASE=6_final_eco1 VIEW_DIR=$(LANE_IMPL_NEW) CORNERS=fast RUN_LOG_NAME_STEM=views_impl_fast
	$(ABSTRACT) VIEW_STAGE=final VIEW_DATABASE=6_final_eco1 VIEW_DIR=$(LANE_IMPL_NEW) CORNERS=typical RUN_LOG_NAME_STEM=views_impl_typical
	scripts/views_update.sh $(LANE_IMPL_NEW) $(LANE_IMPL_VIEWS)
	touch $@
$(LANE_IMPL_VIEWS)/views.done: $(LANE_IMPL_NEW)/views.done
	@:

# Register clock pins that the tree left on a branch net move onto the nearest leaf
# (flow/scripts/eco_clock_leaf.tcl), on the timing ECO's database. After the timing ECO
# of run lane-full-m one such pin read 69.6 ps at TT at sign-off, against 60.
lane-eco2: $(LANE_RESULTS)/eco2.done
$(LANE_RESULTS)/6_final_eco1.odb: $(LANE_RESULTS)/eco.done
	cd $(LANE_RESULTS) && for suffix in odb sdc spef; do cp 6_final.$$suffix 6_final_eco1.$$suffix; done
$(LANE_RESULTS)/eco2.done: $(LANE_RESULTS)/6_final_eco1.odb $(STAMPS)/lane-eco2.sha
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_clock_leaf.tcl ECO_START=6_final_eco1 ECO_CLOCK_PIN_SLEW=63 ECO_ROUTE_TRIES=3 RUN_LOG_NAME_STEM=eco_clock_leaf
	$(call eco_route_again,$(LANE_RESULTS),$(LANE),3,eco_route2)
	$(LANE) do-6_report do-gds
	touch $@

# Threshold swap on the clock-leaf database, with no new routing. After the timing ECO
# of run lane-full-m the flow's final report read setup +0.5 ps, where the ECO's own
# estimate before its route had been +20.9 ps, and after the clock-leaf step sign-off
# read -0.96 ps at SS.
lane-eco3: $(LANE_RESULTS)/eco3.done
$(LANE_RESULTS)/6_final_eco2.odb: $(LANE_RESULTS)/eco2.done
	cd $(LANE_RESULTS) && for suffix in odb sdc spef; do cp 6_final.$$suffix 6_final_eco2.$$suffix; done
$(LANE_RESULTS)/eco3.done: $(LANE_RESULTS)/6_final_eco2.odb $(STAMPS)/lane-eco3.sha
	$(LANE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt_swap.tcl ECO_START=6_final_eco2 ECO_SWAP_MARGIN=20 ECO_SWAP_PORT_MARGIN=20 RUN_LOG_NAME_STEM=eco_vt_swap
	$(LANE) do-6_report do-gds
	touch $@

# The routed lane's views are written apart and take the place of the kept ones only
# where their content differs (scripts/views_update.sh), so a lane ECO that leaves the
# lane's LEF and Liberty as they were does not redo what reads them.
LANE_NEW_VIEWS = $(LANE_RESULTS)/views_new
lane-abstract: $(LANE_ROUTED_VIEWS)/views.done
$(LANE_NEW_VIEWS)/views.done: $(LANE_RESULTS)/eco3.done $(STAMPS)/lane-abstract.sha
	rm -rf $(LANE_NEW_VIEWS)
	$(ABSTRACT) VIEW_STAGE=final VIEW_DIR=$(LANE_NEW_VIEWS) CORNERS=slow RUN_LOG_NAME_STEM=views_final_slow
	$(ABSTRACT) VIEW_STAGE=final VIEW_DIR=$(LANE_NEW_VIEWS) CORNERS=fast RUN_LOG_NAME_STEM=views_final_fast
	$(ABSTRACT) VIEW_STAGE=final VIEW_DIR=$(LANE_NEW_VIEWS) CORNERS=typical RUN_LOG_NAME_STEM=views_final_typical
	scripts/views_update.sh $(LANE_NEW_VIEWS) $(LANE_ROUTED_VIEWS)
	touch $@
$(LANE_ROUTED_VIEWS)/views.done: $(LANE_NEW_VIEWS)/views.done
	@:

lane-clean:
	rm -rf $(BUILD)/scl_lane $(STAMPS)/lane-*

# feshie_scl
top-synth: $(TOP_RESULTS)/synth.done
$(TOP_RESULTS)/synth.done: $(TOP_LATE_VIEWS)/views.done $(STAMPS)/top-synth.sha
	$(TOP_LATE) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# The top synthesised with the placed lane's views, for the early check only
TOP_EARLY_RESULTS = $(BUILD)/feshie_scl_early/results/asap7/feshie_scl/base
top-synth-early: $(TOP_EARLY_RESULTS)/synth.done
$(TOP_EARLY_RESULTS)/synth.done: $(LANE_PLACED_VIEWS)/views.done $(STAMPS)/top-synth.sha
	$(TOP_EARLY) WORK_HOME=$(BUILD)/feshie_scl_early do-yosys-canonicalize do-yosys do-1_synth
	touch $@

top-floorplan: $(TOP_RESULTS)/floorplan.done
$(TOP_RESULTS)/floorplan.done: $(TOP_RESULTS)/synth.done $(STAMPS)/top-floorplan.sha
	$(TOP_LATE) do-floorplan
	touch $@

top-place: $(TOP_RESULTS)/place.done
$(TOP_RESULTS)/place.done: $(TOP_RESULTS)/floorplan.done $(STAMPS)/top-place.sha
	$(TOP_LATE) do-place
	$(TOP_LATE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_flow.tcl CORNERS=slow RUN_LOG_NAME_STEM=check_flow
	$(MAKE) --no-print-directory top-timing
	touch $@

top-timing:
	$(TOP_LATE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl REPORT_STAGE=3_3_place_gp CORNERS=slow RUN_LOG_NAME_STEM=timing_gp
	$(TOP_LATE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl REPORT_STAGE=3_place CORNERS=slow RUN_LOG_NAME_STEM=timing_place

top-check: top-place
	$(TOP_LATE) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CHECK_ODB=$(TOP_RESULTS)/3_place.odb CORNERS=slow RUN_LOG_NAME_STEM=check_floorplan

top-cts: $(TOP_RESULTS)/cts.done
$(TOP_RESULTS)/cts.done: $(TOP_RESULTS)/place.done $(STAMPS)/top-cts.sha
	$(TOP_LATE) do-cts
	touch $@

top-route: $(TOP_RESULTS)/route.done
$(TOP_RESULTS)/route.done: $(TOP_RESULTS)/cts.done $(STAMPS)/top-route.sha
	$(TOP_LATE) do-route
	touch $@

top-final: $(TOP_RESULTS)/final.done
$(TOP_RESULTS)/final.done: $(TOP_RESULTS)/route.done $(STAMPS)/top-final.sha
	rm -f $(TOP_RESULTS)/6_final_pre_eco.*
	$(TOP_LATE) do-finish do-gds
	touch $@

# Clock delay in front of the look-ahead's sheets[7], on the routed top
# (flow/scripts/eco_clock_delay.tcl). Run top-x's route read setup -2.1 ps into it, from
# the per-frame thresholds, with 25.8 ps of setup from it and 18.9 ps of hold into its
# scan input at FF. The routed database is kept as 6_final_routed and is the start.
top-skew: $(TOP_RESULTS)/skew.done
$(TOP_RESULTS)/6_final_routed.odb: $(TOP_RESULTS)/final.done
	cd $(TOP_RESULTS) && for suffix in odb sdc spef; do cp 6_final.$$suffix 6_final_routed.$$suffix; done
$(TOP_RESULTS)/skew.done: $(TOP_RESULTS)/6_final_routed.odb $(LANE_ROUTED_VIEWS)/views.done $(STAMPS)/top-skew.sha
	$(TOP_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_clock_delay.tcl ECO_START=6_final_routed ECO_CLOCK_DELAY_REGISTERS="u_hctrl.u_lookahead.sheets[7]" ECO_CLOCK_DELAY_CELL=BUFx2_ASAP7_75t_SL ECO_CLOCK_DELAY_MARGIN=5 ECO_ROUTE_TRIES=3 RUN_LOG_NAME_STEM=eco_clock_delay
	$(call eco_route_again,$(TOP_RESULTS),$(TOP_ECO),3,eco_route_skew)
	$(TOP_ECO) do-6_report
	touch $@

# Timing ECO on the clock delay's database, then the final report and GDS again. Its
# extracted timing read hold as sign-off did on run top-o (-18.7 ps at SS) and setup
# about 20 ps worse, so the margins are 10 ps for hold and none for setup. Only the changed cells'
# nets and those of the cells they touch are routed again: with every cell within 2 um,
# 16,162 nets went back to the router on a copy of run top-o, and 2,966 with only the
# cells they touch.
# Clock buffers are sized up only past 180 ps of slew at SS: on the copy of run top-o,
# sizing at 75 ps moved six branch buffers of the free tree and did not reach the
# horizontal phase registers' clock pins. Design repair is left out of the ECO, since
# without routed-wire estimates it split nets with the smallest buffers on that copy,
# and setup fell from -42.3 to -97.7 ps at sign-off.
# Register clock pins are held to 63 ps at SS, which is sign-off's 60 ps at TT: the
# pin of run top-q that read 72.3 ps at TT read 77.2 ps at SS.
top-eco: $(TOP_RESULTS)/eco.done
$(TOP_RESULTS)/6_final_skew.odb: $(TOP_RESULTS)/skew.done
	cd $(TOP_RESULTS) && for suffix in odb sdc spef; do cp 6_final.$$suffix 6_final_skew.$$suffix; done
$(TOP_RESULTS)/eco.done: $(TOP_RESULTS)/6_final_skew.odb $(STAMPS)/top-eco.sha
	$(TOP_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl ECO_START=6_final_skew ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=10 ECO_NEIGHBOUR_UM=0 ECO_ROUTE_TRIES=3 ECO_CLOCK_SLEW=180 ECO_CLOCK_PIN_SLEW=63 ECO_SCAN_IN_HOLD=20 RUN_LOG_NAME_STEM=eco_timing
	$(call eco_route_again,$(TOP_RESULTS),$(TOP_ECO),3,eco_route)
	$(TOP_ECO) do-6_report do-gds
	touch $@

# Second ECO round on the first round's final database, not in the chain since run top-x
# (last run in it on run top-w, commit cff39c8). Run top-r's first round left
# setup -7.7 ps at SS on two endpoints (the flow's extraction read the same), output
# setup -0.2 ps, and hold -3.1 ps at FF on 17 RAW input paths, where the flow's own
# extraction read hold +10.5 ps at worst. This round repairs setup to a 10 ps margin and
# gives raw_in_* 15 ps more hold margin (flow/scripts/eco_timing.tcl).
top-eco2: $(TOP_RESULTS)/eco2.done
$(TOP_RESULTS)/6_final_eco1.odb: $(TOP_RESULTS)/eco.done
	cd $(TOP_RESULTS) && for suffix in odb sdc spef; do cp 6_final.$$suffix 6_final_eco1.$$suffix; done
$(TOP_RESULTS)/eco2.done: $(TOP_RESULTS)/6_final_eco1.odb $(STAMPS)/top-eco2.sha
	$(TOP_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl ECO_START=6_final_eco1 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=10 ECO_NEIGHBOUR_UM=0 ECO_ROUTE_TRIES=3 ECO_CLOCK_SLEW=180 ECO_CLOCK_PIN_SLEW=63 ECO_SCAN_IN_HOLD=20 ECO_RAW_IN_HOLD=15 RUN_LOG_NAME_STEM=eco_timing2
	$(call eco_route_again,$(TOP_RESULTS),$(TOP_ECO),3,eco_route2)
	$(TOP_ECO) do-6_report do-gds
	touch $@

# Threshold swap on the second round's final database, with no new routing, not in the
# chain (last run in it on run top-s, commit bf397c4): cells of
# the low threshold on paths within 10 ps of missing setup, or 25 ps at an output, take
# the super-low twin
# (flow/scripts/eco_vt_swap.tcl). After the second round of run top-r sign-off's one
# miss was output setup -0.9 ps on scan_out[12].
top-eco3: $(TOP_RESULTS)/eco3.done
$(TOP_RESULTS)/6_final_eco2.odb: $(TOP_RESULTS)/eco2.done
	cd $(TOP_RESULTS) && for suffix in odb sdc spef; do cp 6_final.$$suffix 6_final_eco2.$$suffix; done
$(TOP_RESULTS)/eco3.done: $(TOP_RESULTS)/6_final_eco2.odb $(STAMPS)/top-eco3.sha
	$(TOP_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt_swap.tcl ECO_START=6_final_eco2 ECO_SWAP_MARGIN=10 ECO_SWAP_PORT_MARGIN=25 RUN_LOG_NAME_STEM=eco_vt_swap
	$(TOP_ECO) do-6_report do-gds
	touch $@

# Hand-off views of the top from its last ECO step's database: the LEF, the Liberty at
# SS and FF (one session a corner, without input drivers, as for the lane) and the SDC of
# each sign-off mode. Each SDC is read back alone in OpenSTA with the final netlist, and
# any warning fails the target.
HANDOFF = $(CURDIR)/build/handoff
TOP_ABSTRACT = $(TOP_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_top_abstract.tcl VIEW_DIR=$(HANDOFF)
TOP_MODE_SDC = $(TOP_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_mode_sdc.tcl VIEW_DIR=$(HANDOFF)
top-abstract: $(HANDOFF)/views.done
$(HANDOFF)/views.done: $(TOP_RESULTS)/eco.done $(STAMPS)/top-abstract.sha
	rm -rf $(HANDOFF)
	$(TOP_ABSTRACT) CORNERS=slow RUN_LOG_NAME_STEM=handoff_slow
	$(TOP_ABSTRACT) CORNERS=fast RUN_LOG_NAME_STEM=handoff_fast
	$(TOP_MODE_SDC) SIGNOFF_MODE=func RUN_LOG_NAME_STEM=handoff_func
	$(TOP_MODE_SDC) SIGNOFF_MODE=shift RUN_LOG_NAME_STEM=handoff_shift
	libs="$$($(TOP_ECO) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
	for mode in func shift; do \
	  log=$(HANDOFF)/read_$$mode.log; \
	  if ! VIEW_LIBS="$$libs" VIEW_DIR=$(HANDOFF) VIEW_NETLIST=$(TOP_RESULTS)/6_final.v DESIGN_NAME=feshie_scl SIGNOFF_MODE=$$mode \
	      sta -no_splash -exit flow/scripts/read_views.tcl > $$log 2>&1 || grep -E '^(Warning|Error)' $$log; then \
	    echo "top-abstract: the $$mode views do not read alone, see $$log"; exit 1; \
	  fi; \
	done
	touch $@

# Hold chains off the input pins and a late port register's clock driver made faster,
# on the threshold swap's database (flow/scripts/eco_port_hold.tcl), then a third
# timing ECO round and a second threshold swap. Not part of the sign-off chain: on run
# top-s (commit 1418dff) the third round's hold repair put buffers back on the
# pix_in_sof pin's trunk, and setup went from -11.5 ps at sign-off to -51.1 ps on the
# flow's extraction.
top-eco4: $(TOP_RESULTS)/eco4.done
$(TOP_RESULTS)/6_final_eco3.odb: $(TOP_RESULTS)/eco3.done
	cd $(TOP_RESULTS) && for suffix in odb sdc spef; do cp 6_final.$$suffix 6_final_eco3.$$suffix; done
$(TOP_RESULTS)/eco4.done: $(TOP_RESULTS)/6_final_eco3.odb $(STAMPS)/top-eco4.sha
	$(TOP_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_port_hold.tcl ECO_START=6_final_eco3 ECO_PORT_HOLD_PORTS="pix_in_sof pix_in_eol pix_in_valid pix_out_ready" ECO_CLOCK_SL_REGISTERS="u_hctrl.h_csel[6]" DETAILED_ROUTE_END_ITERATION=1 RUN_LOG_NAME_STEM=eco_port_hold
	$(TOP_ECO) do-6_report
	cd $(TOP_RESULTS) && for suffix in odb sdc spef; do cp 6_final.$$suffix 6_final_eco4.$$suffix; done
	$(TOP_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl ECO_START=6_final_eco4 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=10 ECO_NEIGHBOUR_UM=0 ECO_ROUTE_TRIES=1 DETAILED_ROUTE_END_ITERATION=3 ECO_CLOCK_SLEW=180 ECO_CLOCK_PIN_SLEW=63 ECO_SCAN_IN_HOLD=20 ECO_RAW_IN_HOLD=15 RUN_LOG_NAME_STEM=eco_timing3
	$(TOP_ECO) do-6_report
	cd $(TOP_RESULTS) && for suffix in odb sdc spef; do cp 6_final.$$suffix 6_final_eco5.$$suffix; done
	$(TOP_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt_swap.tcl ECO_START=6_final_eco5 ECO_SWAP_MARGIN=10 ECO_SWAP_PORT_MARGIN=25 RUN_LOG_NAME_STEM=eco_vt_swap2
	$(TOP_ECO) do-6_report do-gds
	touch $@

# Hold delay moved from the input pins to the registers that need it, on the second
# round's database, then the threshold swap again (flow/scripts/eco_port_delay.tcl). Not
# in the chain since run top-x (last run in it on run top-w, commit cff39c8).
# The swap takes paths within 25 ps of missing setup, or 35 ps at an output: run
# top-t's route read setup 17 ps worse than run top-s's, whose swap at 10 and 25 ps left
# +7.1 ps on the flow's extraction and +2.1 ps at sign-off.
# After the first swap of run top-s, sign-off read setup -11.5 ps from pix_in_sof to 16
# input set registers, behind two hold buffers at the pin that only the stage 1 flag
# register needs, and the port skew of u_hctrl.h_csel[6] at 47.0 ps (limit 45.45).
top-eco5: $(TOP_RESULTS)/eco5.done
$(TOP_RESULTS)/eco5.done: $(TOP_RESULTS)/6_final_eco2.odb $(STAMPS)/top-eco5.sha
	$(TOP_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_port_delay.tcl ECO_START=6_final_eco2 ECO_PORT_HOLD_PORTS="pix_in_sof" ECO_HOLD_MARGIN=10 ECO_DELAY_CELL=BUFx2_ASAP7_75t_L ECO_CLOCK_SL_REGISTERS="u_hctrl.h_csel[6]" DETAILED_ROUTE_END_ITERATION=6 RUN_LOG_NAME_STEM=eco_port_delay
	$(TOP_ECO) do-6_report
	cd $(TOP_RESULTS) && for suffix in odb sdc spef; do cp 6_final.$$suffix 6_final_eco5.$$suffix; done
	$(TOP_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt_swap.tcl ECO_START=6_final_eco5 ECO_SWAP_MARGIN=25 ECO_SWAP_PORT_MARGIN=35 RUN_LOG_NAME_STEM=eco_vt_swap3
	$(TOP_ECO) do-6_report do-gds
	touch $@

top-clean:
	rm -rf $(BUILD)/feshie_scl $(BUILD)/feshie_scl_early $(HANDOFF) $(STAMPS)/top-*

# Model, cases and own checks
.PHONY: model-test cases xprop window
model-test:
	python3 -m pytest -q model/test_model.py

cases:
	python3 model/gen_cases.py

xprop:
	bash tests/xprop/run.sh

window:
	bash tests/window/run.sh

# Sign-off command, by group; each run gets its own folder because a run empties it
SIGNOFF_OUT = $(CURDIR)/build/signoff-make
.PHONY: bench mutants early-lane early-top
bench:
	signoff run signoff/feshie_scl.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/top-bench
	signoff run signoff/scl_lane.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/lane-bench

mutants:
	signoff run signoff/feshie_scl.toml --only mutants -j $(JOBS) --out $(SIGNOFF_OUT)/top-mutants
	signoff run signoff/scl_lane.toml --only mutants -j $(JOBS) --out $(SIGNOFF_OUT)/lane-mutants

early-lane: lane-place
	signoff run signoff/scl_lane.toml --early $(LANE_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/lane-early

early-top: top-synth-early
	signoff run signoff/feshie_scl.toml --early $(TOP_EARLY_RESULTS)/1_2_yosys.v -D lane_views=$(LANE_PLACED_VIEWS) --out $(SIGNOFF_OUT)/top-early

# Sign-off
# Every level from a clean build folder to GDS, the sign-off command at each level, then
# the project's own checks. A failure of one step does not stop the others. The last
# step reads each level's report.json and fails make signoff unless both say PASS and
# every own check passed.
SIGNOFF_RUNS = $(CURDIR)/build/signoff
OWN_CHECKS = \
	utilisation="LANE_ODB=$(LANE_RESULTS)/6_final.odb openroad -exit -no_splash scripts/checks/lane_utilisation.tcl" \
	channels="TOP_ODB=$(TOP_RESULTS)/6_final.odb openroad -exit -no_splash scripts/checks/lane_channels.tcl" \
	slvt="LANE_ODB=$(LANE_RESULTS)/6_final.odb TOP_ODB=$(TOP_RESULTS)/6_final.odb openroad -exit -no_splash scripts/checks/slvt_share.tcl" \
	ir_sum="python3 scripts/checks/ir_sum.py --reports $(SIGNOFF_RUNS)" \
	flat_timing="scripts/flat_timing.sh" \
	scan_lane="bash tests/scan/run.sh lane $(LANE_RESULTS)/6_final.v" \
	scan_top="bash tests/scan/run.sh top $(TOP_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.v" \
	xprop="bash tests/xprop/run.sh" \
	frame_time_edge="bash scripts/checks/bench_check.sh frame_time_edge frame_time_edge" \
	command_latency="bash scripts/checks/bench_check.sh command_latency chain_latency,aimed_commands"

.PHONY: signoff signoff-lane signoff-top checks checks-bad-inputs
# A run that stops before its verdict writes no report, so the last one is removed first.
# With make -j2 the lane's sign-off runs beside the top's flow, so it gets few cores.
LANE_SIGNOFF_JOBS ?= 3
TOP_SIGNOFF_JOBS  ?= 14
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=
signoff-lane: lane-abstract
	rm -f $(SIGNOFF_RUNS)/scl_lane/report.json
	-signoff run signoff/scl_lane.toml -j $(LANE_SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff-scl_lane.log

# The top's check of its levels reads the lane's own report, so the top is judged after
# the lane, while its flow may still run beside the lane's sign-off.
signoff-top: top-eco signoff-lane
	rm -f $(SIGNOFF_RUNS)/feshie_scl/report.json
	-signoff run signoff/feshie_scl.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff-feshie_scl.log

checks:
	scripts/run_checks.sh $(OWN_CHECKS)

# Each own check run on bad inputs, where it must fail
checks-bad-inputs:
	scripts/checks/test_checks.sh
	scripts/test_flat.sh
	bash tests/cases/scan_cut/run.sh SI $(LANE_RESULTS)/6_final.v
	bash tests/cases/scan_cut/run.sh SE $(LANE_RESULTS)/6_final.v
	bash tests/cases/scan_cut/run.sh D $(LANE_RESULTS)/6_final.v
	bash tests/cases/signoff_verdict/run.sh

signoff: signoff-lane signoff-top
	$(MAKE) --no-print-directory checks; \
	python3 scripts/signoff_verdict.py --reports $(SIGNOFF_RUNS) --checks $$?

# The test command of the README and CI
.PHONY: test
test: model-test xprop window bench mutants lane-check early-lane early-top
	@echo "make test: all steps passed"

# Layout pictures for the README, from the routed databases, or from the top's clock tree
# stage with TOP_PICTURE=cts while the top is not routed
TOP_PICTURE ?= final
TOP_PICTURE_STAGE = $(if $(filter cts,$(TOP_PICTURE)),$(TOP_RESULTS)/4_1_cts.odb,$(TOP_RESULTS)/6_final.odb)
TOP_PICTURE_NAME  = $(if $(filter cts,$(TOP_PICTURE)),cts,routed)
.PHONY: pictures
pictures:
	mkdir -p build/pictures
	ODB=$(LANE_RESULTS)/6_final.odb DEF=build/pictures/scl_lane.def openroad -exit -no_splash scripts/layout_def.tcl
	DEF=build/pictures/scl_lane.def PNG=doc/images/scl_lane_routed.png WIDTH=900 HEIGHT=340 klayout -zz -r scripts/layout_picture.py
	ODB=$(TOP_PICTURE_STAGE) DEF=build/pictures/feshie_scl.def openroad -exit -no_splash scripts/layout_def.tcl
	DEF=build/pictures/feshie_scl.def PNG=doc/images/feshie_scl_$(TOP_PICTURE_NAME).png WIDTH=900 HEIGHT=320 EXTRA_LEF=$(LANE_ROUTED_VIEWS)/scl_lane.lef klayout -zz -r scripts/layout_picture.py
