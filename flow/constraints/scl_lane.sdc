# scl_lane constraints, in ps and fF

# Mode: func, shift, or the flow's own (scan_en left free)
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# isp_clk
set period 909
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name isp_clk -period $period [get_ports isp_clk]
set_clock_uncertainty -setup 25 [get_clocks isp_clk]
set_clock_uncertainty -hold 8 [get_clocks isp_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram macros have only a typical view, which stands in at every corner, so they get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Test mode
# The flow leaves scan_en free, so that shift paths get hold repair as well.
if {$mode eq "shift"} {
  # Scan shift: scan_en opens every clock gate through SE.
  set_case_analysis 1 [get_ports scan_en]
}
if {$mode eq "func"} {
  # Functional mode: no shift.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The lane views for the top are written without a driving cell, because write_timing_model
# would count it into every arc.
if {![info exists ::env(LANE_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# Port budgets
# Every lane port except h_stall is registered at both ends, and the top places a register
# next to each lane, so inputs arrive 40% into the cycle and outputs must leave by 40%.
# h_stall comes from one register at the spine centre, through the stall gate and about
# 350 um of buffered spine to the farthest lane, so it arrives 60% into the cycle, which
# leaves the lane 40% of the cycle to reach its clock-gate enables.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival isp_clk]

set registered_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "h_stall"} {
    lappend registered_inputs $port
  }
}
set_input_delay {*}$outside -max [expr {0.40 * $period}] $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs

set_input_delay {*}$outside -max [expr {0.60 * $period}] [get_ports h_stall]
set_input_delay {*}$outside -min 0 [get_ports h_stall]

set_output_delay {*}$outside -max [expr {0.60 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Scan enable in the flow
if {$mode eq "flow"} {
  # scan_en only changes around a 10 ns shift and is held in both sign-off modes, so in the
  # flow its paths get one shift period and not one isp_clk cycle.
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]
}
