# Before the top's tree (PRE_CTS_TCL of feshie_scl only)

source $::env(REPO_ROOT)/flow/scripts/pre_cts.tcl

# Gate drive strength
# The RTL's gates are ICGx1. At the top a gate's branch can span the spine, and in run
# top-k u_hctrl.u_pipe_gate drove its subtree's first buffer over a long wire with
# 308.7 ps of slew at SS (limit 200), and 99 ps of clock slew at TT reached its
# registers (limit 60). Gates with eight or more clock pins behind them are sized up
# before the tree is built, so that the builder and the balancing see their delay.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set sized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
    continue
  }
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {$sinks >= 8} {
    $inst swapMaster $gate_master
    incr sized
  }
}
puts "top_pre_cts: $sized gates sized to ICGx4"
detailed_placement
