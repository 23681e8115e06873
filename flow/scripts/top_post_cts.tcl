# After the top's tree (POST_CTS_TCL of feshie_scl only)

# Late leaves
# The builder hangs some leaf buffers of the top's registers on branches far from
# them. In run top-l, the leaves at x = 260 to 300 um reached their registers about
# 100 ps after the mean of the ungated registers, through three repair buffers on a
# branch from x = 505 um. Moving such a leaf one stage up the tree, as the balancing
# does, cannot mend that, and the spread of 177 ps cost 9,712 hold buffers and the
# port skew limit. Each leaf more than 30 ps late is therefore hung on the buffer of
# the same tree nearby whose output, plus the wire to the leaf, comes nearest to the
# arrival that the leaf needs. The balancing then trims every leaf by buffers.
set block [ord::get_db_block]
set micron [$block getDefUnits]
# ps per um of clock wire with its load, at SS, from the tree stage's report
set wire_ps_per_um 0.35
set reach_um 90

proc top_arrival {inst mterm} {
  set arrival [get_property [get_pins "[$inst getName]/$mterm"] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    error "top_post_cts: no arrival at [$inst getName]/$mterm"
  }
  return $arrival
}

proc top_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc top_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Mixed leaves
# The builder also puts clock gates among a leaf's registers. The balancing takes only
# a buffer with registers alone below it as a leaf, so such a leaf's registers were
# never trimmed (two leaves of run top-l's trial stayed 107 ps late). A gate, or a
# buffer in front of one, that shares a leaf's net with registers moves one stage up,
# onto the leaf's input net, and is balanced as a gate.
set split 0
foreach inst [$block getInsts] {
  if {![top_is_buffer $inst]} {
    continue
  }
  # the builder's dummy loads drive no net
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} {
    continue
  }
  set registers 0
  set others {}
  foreach iterm [top_loads [$output getNet]] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set registers -1
      break
    } elseif {[top_is_buffer [$iterm getInst]] || [string match ICG* [$master getName]]} {
      lappend others $iterm
    } else {
      incr registers
    }
  }
  if {$registers <= 0 || [llength $others] == 0} {
    continue
  }
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $input
    incr split
  }
}
puts "top_post_cts: $split gate branches moved off leaves with registers"

estimate_parasitics -placement

# Buffers of the isp_clk tree, and which of them are leaves (registers only below)
set tree {}
set leaves {}
foreach inst [$block getInsts] {
  if {![top_is_buffer $inst]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst getFirstOutput] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] ne "CLOCK"} {
    continue
  }
  if {![string match *isp_clk* [$input getName]] && ![string match *isp_clk* [$output getName]]} {
    continue
  }
  set loads [top_loads $output]
  if {[llength $loads] == 0} {
    continue
  }
  set registers_only 1
  foreach iterm $loads {
    set load [$iterm getInst]
    if {[top_is_buffer $load] || [[$load getMaster] isBlock] || [string match ICG* [[$load getMaster] getName]]} {
      set registers_only 0
      break
    }
  }
  if {$registers_only} {
    lappend leaves $inst
  } else {
    lappend tree $inst
  }
}

# mean arrival of the leaves' registers
set sum 0.0
set count 0
set leaf_mean {}
foreach leaf $leaves {
  set total 0.0
  set loads [top_loads [[$leaf getFirstOutput] getNet]]
  foreach iterm $loads {
    set total [expr {$total + [top_arrival [$iterm getInst] [[$iterm getMTerm] getName]]}]
  }
  dict set leaf_mean [$leaf getName] [expr {$total / [llength $loads]}]
  set sum [expr {$sum + $total}]
  incr count [llength $loads]
}
set target [expr {$sum / $count}]
puts [format "top_post_cts: %d leaves, %d tree buffers, %d registers at a mean of %.1f ps" \
  [llength $leaves] [llength $tree] $count $target]

# Buffers below a leaf's own input are no candidates for it
proc top_downstream {net} {
  set found {}
  foreach iterm [top_loads $net] {
    set inst [$iterm getInst]
    if {[top_is_buffer $inst]} {
      lappend found [$inst getName]
      lappend found {*}[top_downstream [[$inst getFirstOutput] getNet]]
    }
  }
  return $found
}

set rehung 0
foreach leaf $leaves {
  set late [expr {[dict get $leaf_mean [$leaf getName]] - $target}]
  if {$late <= 30.0} {
    continue
  }
  set leaf_input [top_arrival $leaf A]
  set own_delay [expr {[dict get $leaf_mean [$leaf getName]] - $leaf_input}]
  set needed [expr {$target - $own_delay}]
  lassign [[$leaf findITerm A] getAvgXY] found leaf_x leaf_y
  set old_net [[$leaf findITerm A] getNet]
  set old_driver [[$old_net getFirstOutput] getInst]
  set excluded [top_downstream [[$leaf getFirstOutput] getNet]]

  set best ""
  set best_error 1e9
  foreach candidate $tree {
    if {$candidate eq $old_driver || [$candidate getName] in $excluded} {
      continue
    }
    set output [[$candidate getFirstOutput] getNet]
    if {[llength [top_loads $output]] >= 16} {
      continue
    }
    lassign [[$candidate getFirstOutput] getAvgXY] found x y
    set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($micron)}]
    if {$distance > $reach_um} {
      continue
    }
    set predicted [expr {[top_arrival $candidate Y] + $wire_ps_per_um * $distance}]
    # only earlier than needed, so that the balancing can add the rest by buffers
    if {$predicted > $needed + 10.0} {
      continue
    }
    set error [expr {$needed - $predicted}]
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  if {$best eq "" || $late - $best_error < 15.0} {
    puts [format "top_post_cts: %s %+.1f ps, no nearer branch" [$leaf getName] $late]
    continue
  }
  set leaf_pin [$leaf findITerm A]
  $leaf_pin disconnect
  $leaf_pin connect [[$best getFirstOutput] getNet]
  incr rehung
  puts [format "top_post_cts: %s %+.1f ps, hung on %s, %.1f ps early by estimate" \
    [$leaf getName] $late [$best getName] $best_error]

  # buffers left without loads
  set net $old_net
  while {$net ne "NULL" && [llength [top_loads $net]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![top_is_buffer [$driver getInst]]} {
      break
    }
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upstream
  }
}
puts "top_post_cts: $rehung late leaves hung on nearer branches"

source $::env(REPO_ROOT)/flow/scripts/post_cts.tcl
