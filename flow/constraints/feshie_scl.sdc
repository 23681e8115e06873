# feshie_scl constraints, in ps and fF

# Mode: func, shift, or the flow's own (scan_en and scan_mode left free)
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# Clocks
set isp_period 909
set cfg_period 10000
if {$mode eq "shift"} {
  set isp_period 10000
}
create_clock -name isp_clk -period $isp_period [get_ports isp_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
# The flow leaves scan_en and scan_mode free, so that shift paths get hold repair as well.
if {$mode eq "shift"} {
  # Scan shift: scan_en opens every clock gate through SE.
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift: scan_mode holds both reset synchronisers released.
  set_case_analysis 1 [get_ports scan_mode]
}
if {$mode eq "func"} {
  # Functional mode: no shift.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the reset synchronisers work.
  set_case_analysis 0 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {pix_out_valid pix_out_data* pix_out_sof pix_out_eol raw_out_*}]
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# Port budgets, against the mean clock arrival
source /opt/signoff/sdc.tcl
set isp [at_mean_arrival isp_clk]
set cfg [at_mean_arrival cfg_clk]

proc port_budget {outside budget ports} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Chain 18 runs through the cfg_clk registers, the other chains on isp_clk
set isp_test_ports [get_ports {isp_rst_n scan_en scan_mode}]
set cfg_test_ports [get_ports {cfg_rst_n scan_in[18] scan_out[18]}]
for {set chain 0} {$chain < 18} {incr chain} {
  lappend isp_test_ports [get_ports scan_in[$chain]] [get_ports scan_out[$chain]]
}

if {$mode eq "shift"} {
  port_budget $isp [expr {0.40 * $isp_period}] [concat [get_ports {pix_* raw_*}] $isp_test_ports]
  port_budget $cfg [expr {0.40 * $cfg_period}] [concat [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}] $cfg_test_ports]
} else {
  port_budget $isp 360 {pix_in_*}
  port_budget $isp 455 {pix_out_*}
  port_budget $isp 400 {raw_in_* raw_out_*}
  port_budget $cfg 4000 {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}
  port_budget $isp [expr {0.40 * $isp_period}] $isp_test_ports
  port_budget $cfg [expr {0.40 * $cfg_period}] $cfg_test_ports
}

# Crossings between cfg_clk and isp_clk
# Every crossing goes through a synchroniser or a handshake whose data is held stable while
# the flag crosses, so only the skew between bits matters. The bound of one isp_clk period
# keeps that skew below one cycle of the faster clock.
set_max_delay -ignore_clock_latency $isp_period -from [get_clocks cfg_clk] -to [get_clocks isp_clk]
# Hold does not apply across the asynchronous boundary.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks isp_clk]
# Status, COEF_RDATA and the command acknowledge come back through the same synchronised handshake.
set_max_delay -ignore_clock_latency $isp_period -from [get_clocks isp_clk] -to [get_clocks cfg_clk]
# Hold does not apply across the asynchronous boundary.
set_false_path -hold -from [get_clocks isp_clk] -to [get_clocks cfg_clk]

# Asynchronous resets
# isp_rst_n and cfg_rst_n also force the valid, ready and acknowledge outputs low from the
# moment they fall, through gates and not through a register. A bound of two periods of the
# output's clock, port budgets included, leaves about one period from pin to pin. The input
# budget stands on the reference register's clock arrival, which OpenSTA adds to the
# arrival but not to the required time of a port-to-port bound, so the bound gets it too
# (the top's tree made this path 425 ps short without it).
proc reference_arrival {budget} {
  set index [lsearch -exact $budget -reference_pin]
  if {$index < 0} {
    return 0.0
  }
  return [get_property [lindex $budget [expr {$index + 1}]] arrival_max_rise]
}
set_max_delay -ignore_clock_latency [expr {2 * $isp_period + [reference_arrival $isp]}] -from [get_ports isp_rst_n] -to [get_ports {pix_in_ready pix_out_valid raw_out_valid}]
# Hold does not apply to an asynchronous assertion.
set_false_path -hold -from [get_ports isp_rst_n] -to [get_ports {pix_in_ready pix_out_valid raw_out_valid}]
# The same for cfg_rst_n and cfg_ack, on cfg_clk.
set_max_delay -ignore_clock_latency [expr {2 * $cfg_period + [reference_arrival $cfg]}] -from [get_ports cfg_rst_n] -to [get_ports cfg_ack]
# Hold does not apply to an asynchronous assertion.
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_ports cfg_ack]

# Scan inputs
# The scan check of the final netlists (tests/scan/scan_chains.py) fails unless every
# scan_in port reaches SI pins alone and every SE pin follows scan_en. With scan_en held
# low no SI pin is selected, so in the functional mode no path starts at a scan_in port,
# and in the flow their setup gets one shift period, as for scan_en. Timed at isp_clk,
# the ports' nets to the far lanes' chains were the worst setup endpoints of run top-m
# after global routing (-174.4 ps at u_lane7/scan_in[0]).
if {$mode eq "func"} {
  set_false_path -from [get_ports scan_in*]
}
if {$mode eq "flow"} {
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_in*]
}

# Scan enable and test mode in the flow
if {$mode eq "flow"} {
  # scan_en only changes around a 10 ns shift and is held in both sign-off modes, so in the
  # flow its paths get one shift period, whatever clock they end on, and not one isp_clk cycle.
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]
  # scan_mode is held in both sign-off modes. Left free, it was timed as an isp_clk input
  # into the cfg_clk registers and the reset synchronisers, which repair cannot mend.
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_mode]
}
