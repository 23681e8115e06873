# Port budgets against the built tree, then setup and hold repair

# Clock gates that drive one macro alone
# The tree builder skips a net with a single sink, which left an ICGx1 driving the
# coefficient macro's clock pin through 21 um of wire (466 ps of slew at SS).
set block [ord::get_db_block]
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  # insert_buffer crashed here (ODB makeNewName), so the buffer is made in the database.
  set load [lindex $loads 0]
  set buffer [odb::dbInst_create $block $macro_buffer "[$inst getName]_macro_buffer"]
  set buffered [odb::dbNet_create $block "[$net getName]_macro"]
  $buffered setSigType CLOCK
  $load disconnect
  $load connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  lassign [$inst getLocation] gate_x gate_y
  lassign [$load getAvgXY] found pin_x pin_y
  $buffer setLocation [expr {($gate_x + $pin_x) / 2}] [expr {($gate_y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  puts "post_cts: buffer after [$inst getName] for [[$load getInst] getName]"
}
global_connect

source $::env(REPO_ROOT)/flow/scripts/clock_balance.tcl
global_connect

# Clock cells at the top stay where the balancing left them
# The top's repair below adds thousands of hold buffers, and its clock buffers are
# fixed first, so that legalising those does not move them off their balanced wires.
if {[info exists ::env(CLOCK_BALANCE_LATE)]} {
  detailed_placement
  set firm 0
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {[[$output getNet] getSigType] ne "CLOCK" || [[$inst getMaster] isBlock]} {
      continue
    }
    $inst setPlacementStatus FIRM
    incr firm
  }
  puts "post_cts: $firm clock cells firm"
}

# The SDC measures the mean register arrival once the tree exists, so it is read again here.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# The top's hold repair needs more buffers than the resizer's default 20% of instances
# (RSZ-0060 at about 8,000 in runs top-g and top-h).
if {[info exists ::env(REPAIR_BUFFER_PERCENT)]} {
  repair_timing_helper -max_buffer_percent $::env(REPAIR_BUFFER_PERCENT)
} else {
  repair_timing_helper
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
