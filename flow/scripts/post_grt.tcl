# After global routing of the top (POST_GLOBAL_ROUTE_TCL of feshie_scl only)

set grt_block [ord::get_db_block]
set grt_micron [$grt_block getDefUnits]

# Output buffers at the west and east pins
# After the tree stage's repair, the RAW outputs' port nets ran from buffers near the
# second RAW stage, up to 160 um from their pins, and read 300 to 410 ps of slew with
# routed wires (limit 200 ps). Design repair does not buffer a port net, so each output
# pin on those edges whose driver stands further than 20 um away gets a buffer beside
# it, and the repair below then buffers the inner wire.
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set die [$grt_block getDieArea]
set core [$grt_block getCoreArea]
set port_buffers 0
foreach bterm [$grt_block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || [$net getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box xMin] > [$die xMin] && [$box xMax] < [$die xMax]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) <= 20 * $grt_micron} continue
  if {$pin_x < [$core xMin] + [$port_master getWidth]} {
    set x [expr {[$core xMin] + 2 * $grt_micron}]
  } else {
    set x [expr {[$core xMax] - [$port_master getWidth] - 2 * $grt_micron}]
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
    -location [list [expr {double($x) / $grt_micron}] [expr {double($pin_y) / $grt_micron}]] \
    -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
  incr port_buffers
}
puts "post_grt: $port_buffers output buffers placed at their pins"

# Slew and capacitance with routed wires
# The stage's own repair is skipped at the top because its timing repair took most of
# the stage. The routed wires still broke the slew limit on 216 pins in run top-j
# (the RAW outputs' port nets, and the scan chain ends whose buffers moved under the
# north pins in pre_grt.tcl), so the design repair alone runs here.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Hold with routed wires
# The tree stage repairs hold with placement estimates. With routed wires run top-j
# missed hold on 170 endpoints by up to 21.7 ps at FF, mostly scan-in hops, so hold
# alone is repaired again here, with the same margin; setup repair stays skipped.
report_worst_slack -min
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt
estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max
write_guides $::env(RESULTS_DIR)/route.guide

# Guides above the top routing layer
# With some of M8's capacity given to the global router (pre_grt.tcl), a few nets
# beside the centre channel step across a lane's edge on M8, and the detailed router
# refuses guides outside its range (DRT-0155 in run top-l, 11 guides). The router
# reads the guides from the database, so each such guide moves there to the highest
# layer of the same direction in the range (M6), and the guides that climbed to it
# step down to that layer instead.
set grt_tech [[ord::get_db_block] getTech]
set above_level [expr {[[$grt_tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] + 1}]
set grt_above [$grt_tech findRoutingLayer $above_level]
set grt_same [$grt_tech findRoutingLayer [expr {$above_level - 2}]]
set above_guides 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set via_layer [$guide getViaLayer]
    if {$layer eq $grt_above} {
      set layer $grt_same
      set via_layer $grt_same
      incr above_guides
    } elseif {$via_layer eq $grt_above} {
      set via_layer $grt_same
    } else {
      continue
    }
    set box [$guide getBox]
    set congested [$guide isCongested]
    set at_term [$guide isConnectedToTerm]
    odb::dbGuide_destroy $guide
    set moved [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $moved setIsConnectedToTerm $at_term
  }
}
write_guides $::env(RESULTS_DIR)/route.guide
puts "post_grt: $above_guides guides moved from [$grt_above getName] to [$grt_same getName]"

# Routing range
# pre_grt.tcl gave the global router one layer above the top routing layer, with no
# capacity on it. The range goes back to the top routing layer before the database
# is written, so that the detailed router, which reads the range from it, stays on it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set grt_tech [[ord::get_db_block] getTech]
set grt_top [[$grt_tech findRoutingLayer [[ord::get_db_block] getMaxRoutingLayer]] getName]
if {$grt_top ne $::env(MAX_ROUTING_LAYER)} {
  error "post_grt: routing range ends on $grt_top, not $::env(MAX_ROUTING_LAYER)"
}
puts "post_grt: routing range $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) for the detailed router"
