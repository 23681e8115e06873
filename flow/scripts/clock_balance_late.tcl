# Late clock balancing at the top (CLOCK_BALANCE_LATE, a fraction), sourced by
# clock_balance.tcl
#
# Leaves, gates and blocks are only ever delayed, to a target fixed at the first pass at
# that fraction of the ungated registers' arrivals, and a pin past the target gives back
# only the balancing buffers right in front of it. Hanging pins higher up made them
# swing from pass to pass, and a target taken again at each pass crept up with the
# buffers added (834.7 to 873.0 ps in run top-l). A leaf also counts when it drives
# gates beside its registers: in runs top-l and top-m such leaves were left out, and
# the input set's leaf stayed 180 ps early. The lanes move with the target, so that
# their registers keep their place against the top's. The lane keeps the mean, because
# its tree is mostly gates and SRAMs, and with the late target its passes did not
# settle (run lane-n: 1,040 hold buffers against 113).

proc balance_register_loads {net} {
  set found {}
  foreach iterm [balance_loads $net] {
    if {[balance_is_register $iterm]} {
      lappend found $iterm
    }
  }
  return $found
}

# Registers on the nets of the free tree that are not leaves. The tree builder hangs a
# few registers on a branch beside its buffers, and no leaf moves them: in the third
# build of run top-l's placement the registered pix_out_ready (u_skid.credit_return)
# sat on a branch 140 ps ahead of the mean, and its scan hop needed 13 hold buffers.
proc balance_branch_registers {net} {
  set found {}
  foreach iterm [balance_loads $net] {
    set inst [$iterm getInst]
    if {![balance_is_buffer $inst]} {
      continue
    }
    set out [balance_output $inst]
    if {$out eq "NULL" || [llength [balance_loads $out]] == 0 || [balance_is_leaf $out 1]} {
      continue
    }
    lappend found {*}[balance_register_loads $out] {*}[balance_branch_registers $out]
  }
  return $found
}

proc balance_percentile {iterms fraction} {
  set arrivals [lsort -real [lmap iterm $iterms {balance_arrival $iterm}]]
  return [lindex $arrivals [expr {int($fraction * ([llength $arrivals] - 1))}]]
}

proc balance_median {iterms} {
  set arrivals [lsort -real [lmap iterm $iterms {balance_arrival $iterm}]]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# A pin whose tree above already changed in this pass waits for the next pass, since
# its arrival is stale until the parasitics are estimated again.
proc balance_touched {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    if {[dict exists $::balance_changed [$net getName]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# An early pin gets whole buffers up to its lateness and no more, so that it comes up
# from below over the passes: in trial top-tree-m the first buffer in front of a leaf
# with a long input wire added 54 ps, not 30, and the skid buffer's head, six buffers
# in front, ended 64 ps past the target. A late pin gives back buffers of its own that
# stand right in front of it, and is never hung elsewhere, because the stage that a pin
# skips does not include the wire to its new driver (swings of 130 ps from pass to
# pass in the same trial).
proc balance_late_step {clock_pin early name} {
  if {$early > $::balance_step / 2} {
    set count [expr {max(1, int($early / $::balance_step))}]
    for {set i 0} {$i < $count} {incr i} {
      balance_insert $clock_pin
    }
    puts [format "clock_balance: %-48s %+6.1f ps, %d buffers added" $name [expr {-$early}] $count]
    return $count
  }
  set late [expr {-$early}]
  set removed 0
  while {$late > $::balance_step / 2} {
    set net [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    if {![string match clock_balance_* [$buffer getName]] || [llength [balance_loads $net]] != 1} {
      break
    }
    set stage [expr {[balance_arrival $driver] - [balance_arrival [$buffer findITerm A]]}]
    $clock_pin disconnect
    $clock_pin connect [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set late [expr {$late - $stage}]
    incr removed
  }
  if {$removed > 0} {
    puts [format "clock_balance: %-48s %+6.1f ps, %d buffers taken out" $name [expr {-$early}] $removed]
  }
  return $removed
}

proc balance_apply {clock_pin early name} {
  if {[balance_touched $clock_pin]} {
    return 0
  }
  set changes [balance_late_step $clock_pin $early $name]
  if {$changes > 0} {
    dict set ::balance_changed [[$clock_pin getNet] getName] 1
    set driver [[$clock_pin getInst] getFirstOutput]
    if {$driver ne "NULL" && [$driver getNet] ne "NULL"} {
      dict set ::balance_changed [[$driver getNet] getName] 1
    }
  }
  return $changes
}

# Registers behind the gates of a root. They count towards the target, because only
# delays are added and their gates' subtrees cannot come earlier: in run top-p, whose
# tree stage sized up the slow clock drivers, the 90th percentile of the ungated
# registers alone fell to 866.9 ps (run top-o: 965.9 ps), the gated input registers
# stayed up to 68 ps after the mean of all registers, and the port skew limit is 45 ps.
proc balance_gated_registers {root_net} {
  set found {}
  foreach gate [balance_gates $root_net] {
    lappend found {*}[balance_registers [[$gate findITerm GCLK] getNet]]
  }
  return $found
}

proc balance_late_pass {} {
  estimate_parasitics -placement
  set ::balance_changed [dict create]
  set changes 0
  foreach root_net [balance_roots] {
    set registers [balance_registers $root_net]
    if {[llength $registers] == 0} {
      continue
    }
    set root [$root_net getName]
    if {![dict exists $::balance_target $root]} {
      set median [balance_median $registers]
      set late [balance_percentile [concat $registers [balance_gated_registers $root_net]] $::env(CLOCK_BALANCE_LATE)]
      dict set ::balance_target $root $late
      set blocks [balance_macros $root_net 0]
      if {[llength $blocks] > 1} {
        dict set ::balance_block_target $root [expr {[balance_median $blocks] + $late - $median}]
      }
    }
    set target [dict get $::balance_target $root]
    puts [format "clock_balance: %s, %d ungated registers, median %.1f ps, target %.1f ps" $root [llength $registers] [balance_median $registers] $target]

    # leaves of the free tree, by the mean arrival of their registers
    foreach leaf [balance_leaf_buffers $root_net 1] {
      set sinks [balance_register_loads [balance_output $leaf]]
      set early [expr {$target - [balance_mean $sinks]}]
      incr changes [balance_apply [$leaf findITerm A] $early [$leaf getName]]
    }

    # registers hung on a branch beside its buffers, one by one
    foreach clock_pin [concat [balance_register_loads $root_net] [balance_branch_registers $root_net]] {
      set early [expr {$target - [balance_arrival $clock_pin]}]
      incr changes [balance_apply $clock_pin $early [[$clock_pin getInst] getName]]
    }

    incr changes [balance_gates_and_macros $root_net $target balance_apply]

    # leaves and branch registers behind each gate, by the same target. The gate itself
    # moves by the mean of its registers, and the tree builder left up to 74 ps between
    # the leaves behind the RAW gate in run top-n, where sign-off's port skew failed on
    # one register (u_raw.raw_out_data[169]).
    foreach gate [balance_gates $root_net] {
      set gclk [[$gate findITerm GCLK] getNet]
      foreach leaf [balance_leaf_buffers $gclk 1] {
        set sinks [balance_register_loads [balance_output $leaf]]
        if {[llength $sinks] == 0} continue
        set early [expr {$target - [balance_mean $sinks]}]
        incr changes [balance_apply [$leaf findITerm A] $early [$leaf getName]]
      }
      foreach clock_pin [concat [balance_register_loads $gclk] [balance_branch_registers $gclk]] {
        set early [expr {$target - [balance_arrival $clock_pin]}]
        incr changes [balance_apply $clock_pin $early [[$clock_pin getInst] getName]]
      }
    }

    # blocks with trees of their own, to the median of the blocks
    if {[dict exists $::balance_block_target $root]} {
      set block_target [dict get $::balance_block_target $root]
      foreach clock_pin [balance_macros $root_net 0] {
        set early [expr {$block_target - [balance_arrival $clock_pin]}]
        incr changes [balance_apply $clock_pin $early [[$clock_pin getInst] getName]]
      }
    }
  }
  return $changes
}

# Repeaters on long clock wires
# Moving a leaf to its registers lengthens the wire from its driver. In run top-n the
# RAW gate's leaves, whose registers stand at the west and east edges, read 246 ps of
# slew at their inputs at SS (limit 200), and the leaves of the horizontal phase
# registers gave 106.7 ps of clock pin slew at TT (limit 60). Every load of a clock net
# driven by a cell that stands further than CLOCK_REPEAT_UM from it gets a chain of
# repeaters, evenly spaced along the way, before the passes balance the tree.
proc balance_repeat_long_wires {limit_um} {
  set block [ord::get_db_block]
  set micron [$block getDefUnits]
  set master [[ord::get_db] findMaster $::env(CLOCK_REPEAT_CELL)]
  if {$master eq "NULL"} {
    error "clock_balance: no cell $::env(CLOCK_REPEAT_CELL)"
  }
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach load [balance_loads $net] {
      lassign [$load getAvgXY] found x y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($micron)}]
      if {$distance > $limit_um} {
        lappend far [list $load $driver_x $driver_y $x $y $distance]
      }
    }
  }
  set added 0
  set worst 0.0
  foreach entry $far {
    lassign $entry load driver_x driver_y x y distance
    set worst [expr {max($worst, $distance)}]
    set count [expr {int(ceil($distance / $limit_um)) - 1}]
    # from the load back to the driver, so that each repeater drives the one after it
    for {set i $count} {$i >= 1} {incr i -1} {
      set fraction [expr {double($i) / ($count + 1)}]
      set buffer [clock_buffer_in_front $load $master clock_repeater \
        [expr {$driver_x + $fraction * ($x - $driver_x)}] [expr {$driver_y + $fraction * ($y - $driver_y)}]]
      set load [$buffer findITerm A]
      incr added
    }
    puts [format "clock_balance: %s/%s %.1f um from its driver, %d repeaters" \
      [[[lindex $entry 0] getInst] getName] [[[lindex $entry 0] getMTerm] getName] $distance $count]
  }
  puts [format "clock_balance: %d clock loads further than %.0f um from their driver (worst %.1f um), %d repeaters" \
    [llength $far] $limit_um $worst $added]
  return $added
}

# Leaves hung from a far branch
# The tree builder shares the leaves out evenly among the last branches, not by
# distance, and the flow's clock net repair then buffers the long wires. In run top-p a
# leaf of the RAW pass-through's first stage at x = 210 um hung from a branch at
# x = 489 um behind three such buffers, and came out 130 ps late, which the balancing,
# adding delay only, cannot mend. A leaf further than CLOCK_REPEAT_UM from its branch
# moves to the nearest branch of the same depth (input arrival within one balancing
# step) within that reach, in the free tree and behind each gate, and the buffers left
# without a load above it are taken out.
proc balance_branch_above {leaf} {
  set chain {}
  set net [[$leaf findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list NULL $chain]
    }
    set inst [$driver getInst]
    if {[balance_is_buffer $inst] && [string match wire* [$inst getName]]} {
      lappend chain $inst
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list $driver $chain]
  }
}

# A branch takes no more leaves than the constraints' fanout limit. In run top-q one
# moved leaf gave clkbuf_3_3_0_isp_clk_top_regs 33 loads, one over it.
set ::balance_max_fanout 32

proc balance_rehang_far_leaves {limit_um} {
  set block [ord::get_db_block]
  set micron [$block getDefUnits]
  estimate_parasitics -placement
  set moved 0
  set trees {}
  foreach root_net [balance_roots] {
    lappend trees $root_net
    foreach gate [balance_gates $root_net] {
      lappend trees [[$gate findITerm GCLK] getNet]
    }
  }
  foreach root_net $trees {
    set leaves [balance_leaf_buffers $root_net 1]
    set above [dict create]
    set branches {}
    foreach leaf $leaves {
      lassign [balance_branch_above $leaf] driver chain
      if {$driver eq "NULL"} continue
      set branch [[$driver getInst] getName]
      dict set above [$leaf getName] [list $branch [lmap buffer $chain {$buffer getName}]]
      if {[lsearch -exact $branches $branch] < 0} {
        lappend branches $branch
      }
    }
    foreach leaf $leaves {
      if {![dict exists $above [$leaf getName]]} continue
      lassign [dict get $above [$leaf getName]] branch chain
      set driver [$block findInst $branch]
      set input [$leaf findITerm A]
      lassign [$input getAvgXY] found x y
      lassign [[$driver getFirstOutput] getAvgXY] found driver_x driver_y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($micron)}]
      if {$distance <= $limit_um} {
        continue
      }
      set driver_arrival [balance_arrival [$driver findITerm A]]
      set best NULL
      set best_distance $limit_um
      foreach name $branches {
        set other [$block findInst $name]
        if {$other eq "NULL" || $other eq $driver} continue
        if {abs([balance_arrival [$other findITerm A]] - $driver_arrival) > $::balance_step} continue
        if {[llength [balance_loads [[$other getFirstOutput] getNet]]] >= $::balance_max_fanout} continue
        lassign [[$other getFirstOutput] getAvgXY] found other_x other_y
        set other_distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($micron)}]
        if {$other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      # with no branch in reach, a leaf hung straight from its branch comes back to
      # just inside the reach, so that it needs no repeater
      if {$best eq "NULL"} {
        if {[llength $chain] == 0 && $distance <= 2 * $limit_um} {
          set fraction [expr {1.0 - ($limit_um - 1.0) / $distance}]
          lassign [$leaf getLocation] leaf_x leaf_y
          $leaf setLocation [expr {int($leaf_x - $fraction * ($x - $driver_x))}] [expr {int($leaf_y - $fraction * ($y - $driver_y))}]
          puts [format "clock_balance: %s drawn back from %.1f um to %.1f um of %s" [$leaf getName] $distance [expr {$limit_um - 1.0}] $branch]
          incr moved
        }
        continue
      }
      $input disconnect
      $input connect [[$best getFirstOutput] getNet]

      # buffers above that now drive nothing, up to the first that still does
      set removed 0
      set current [$block findInst [lindex [concat $chain [list $branch]] 0]]
      while {$current ne "NULL" && [balance_is_buffer $current]} {
        set output [[$current getFirstOutput] getNet]
        if {[llength [balance_loads $output]] > 0} break
        set up [[[$current findITerm A] getNet] getFirstOutput]
        odb::dbInst_destroy $current
        odb::dbNet_destroy $output
        incr removed
        set current [expr {$up eq "NULL" ? "NULL" : [$up getInst]}]
      }
      puts [format "clock_balance: %s moved from %s (%.1f um) to %s (%.1f um), %d buffers taken out" \
        [$leaf getName] $branch $distance [$best getName] $best_distance $removed]
      incr moved
    }
  }
  return $moved
}

puts "clock_balance: [balance_rehang_far_leaves $::env(CLOCK_REPEAT_UM)] leaves moved to a nearer branch or drawn back"
balance_repeat_long_wires $::env(CLOCK_REPEAT_UM)
global_connect

# Drivers of heavily loaded clock nets
# In run top-o the RAW gate's branch buffer clkbuf_1_0_0 (BUFx8) drove 16 leaves over a
# 50 um box: 158 ps of slew at its loads at SS on placement estimates, 226 ps on the
# global route's (limit 200). A clock buffer whose loads read more than
# CLOCK_NET_SLEW ps at SS takes the next size up, at most twice, before the passes.
proc balance_upsize_slow_nets {limit} {
  set sized 0
  for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set changed [clock_size_up_slow_drivers $limit 1 clock_balance]
    incr sized $changed
    if {$changed == 0} break
  }
  return $sized
}

puts "clock_balance: [balance_upsize_slow_nets $::env(CLOCK_NET_SLEW)] clock drivers sized up"

set ::balance_target [dict create]
set ::balance_block_target [dict create]
for {set pass 1} {$pass <= 8} {incr pass} {
  set changes [balance_late_pass]
  puts "clock_balance: pass $pass, $changes buffers added or taken out"
  if {$changes == 0} {
    break
  }
}

# Scan chains by leaf, now that the leaves stand
source $::env(REPO_ROOT)/flow/scripts/scan_restitch.tcl
