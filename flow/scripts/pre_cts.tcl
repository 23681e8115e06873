# Clock wire estimate for the tree builder
# The platform estimates clock wires at M2-like resistance (51 mohm/um). The tree is routed
# on M4 and M5, so the builder sizes it with M5's figures instead.
set_wire_rc -clock -layer M5

# Top: the top's own sinks behind one buffer
# With the lanes on the same net, the builder took the top's clock gates as sinks of the
# lanes' early branch, 500 ps ahead of the registers that drive their enables (run
# top-e). Behind a buffer of their own, the top's registers and gates form one branch,
# which the builder delays as a whole against the lanes' insertion delay.
set block [ord::get_db_block]
set clock_port [$block findBTerm isp_clk]
set lanes_on_clock 0
foreach iterm [[$clock_port getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "scl_lane"} {
    incr lanes_on_clock
  }
}
if {$lanes_on_clock > 0} {
  set port_net [$clock_port getNet]
  set top_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] isp_clk_top_buffer]
  set top_net [odb::dbNet_create $block isp_clk_top]
  $top_net setSigType CLOCK
  set moved 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "scl_lane"} {
      $iterm disconnect
      $iterm connect $top_net
      incr moved
    }
  }
  [$top_buffer findITerm A] connect $port_net
  [$top_buffer findITerm Y] connect $top_net
  # at the spine centre, below the clock pin
  set core [$block getCoreArea]
  set pin_box [[lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0] xMin]
  $top_buffer setLocation $pin_box [expr {([$core yMin] + [$core yMax]) / 2}]
  $top_buffer setPlacementStatus PLACED
  detailed_placement
  puts "pre_cts: $moved top sinks of isp_clk behind isp_clk_top_buffer, $lanes_on_clock lanes on the port's net"
}
