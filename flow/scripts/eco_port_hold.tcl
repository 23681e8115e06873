# Hold chains off the input pins, and port registers past the skew limit, on the routed
# database
# Hold repair in the tree stage put its delay buffers right at a pin when a register
# behind it needed them, before design repair buffered the pin's long wire, and every
# setup path from that pin then went through them. After the threshold swap of run top-s,
# sign-off read setup -11.5 ps from pix_in_sof to 16 input set registers, behind two
# such buffers (40 ps at SS) that only the stage 1 flag register needs. Each port in
# ECO_PORT_HOLD_PORTS loses the chain of hold buffers at its pin, and the timing ECO
# round after this one (flow/scripts/eco_timing.tcl) repairs hold again, next to the
# registers that need it. Registers that sign-off reads past the port skew limit get
# a faster clock driver. Only the port nets are routed again. It starts from ECO_START
# and writes 6_1_fill.odb.

set results $::env(RESULTS_DIR)
set start $::env(ECO_START)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $start.odb $start.sdc
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $results/$start.spef

set block [ord::get_db_block]
set db [ord::get_db]

puts "eco_port_hold: before"
report_worst_slack -max
report_worst_slack -min

remove_fillers
global_route -start_incremental

# Hold chains at input pins
proc eco_input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set touched {}
set removed 0
foreach port $::env(ECO_PORT_HOLD_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco_port_hold: no port $port"
  }
  set port_net [$bterm getNet]

  # hold buffers each with a single load, from the pin on
  set chain {}
  set net $port_net
  while {1} {
    set loads [eco_input_loads $net]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match hold* [$inst getName]]} break
    lappend chain $inst
    set net [[$inst getFirstOutput] getNet]
  }
  if {[llength $chain] == 0} {
    puts "eco_port_hold: $port drives no hold buffers"
    continue
  }

  set loads [eco_input_loads $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $port_net
  }
  foreach inst $chain {
    set out [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
  }
  dict set touched [$port_net getName] $port_net
  puts "eco_port_hold: $port, [llength $chain] hold buffers taken out, [llength $loads] loads back on the pin's net"
}
puts "eco_port_hold: $removed hold buffers taken out"

# Port registers that sign-off reads too late against the mean
# This session's mean clock arrival is not sign-off's, which times one corner a session:
# it read u_hctrl.h_csel[6] 47.0 ps after the mean at SS, where this session reads it
# under 30 ps. Each register named in ECO_CLOCK_SL_REGISTERS (its RTL name) gets the
# super-low twin of its clock driver, which drives it alone.
set swapped 0
proc eco_find_register {block name} {
  foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} {
      return $inst
    }
  }
  error "eco_port_hold: no register $name"
}

foreach name $::env(ECO_CLOCK_SL_REGISTERS) {
  set inst [eco_find_register $block $name]
  set driver_inst [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
  set master [[$driver_inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base vt]} {
    error "eco_port_hold: the clock driver of $name is $master"
  }
  $driver_inst swapMaster [$db findMaster "${base}_ASAP7_75t_SL"]
  incr swapped
  puts "eco_port_hold: $name, clock driver [$driver_inst getName] $master -> ${base}_ASAP7_75t_SL"
}
puts "eco_port_hold: $swapped clock drivers swapped"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_port_hold: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_port_hold_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

puts "eco_port_hold: after, the nets routed again without parasitics"
report_worst_slack -max
report_worst_slack -min
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
