# Top scan chains stitched again by clock leaf, once the tree is built
#
# Stitched in placement order, the top's chains hopped between registers on different
# leaves and gates, whose clocks part high in the tree. Each such hop needs the
# derates of several hundred ps of unshared tree as hold margin, and the tree stage of
# run top-l's placement found 3,149 hold misses, most of them on SI pins. Here each
# clock's scan flops are grouped by the cell that drives their clock pin, the groups
# are ordered in a serpentine by their centres, and the flops within a group likewise,
# so that most hops stay under one leaf. Every chain keeps its clock, its length, its
# scan_in net and its scan_out buffer.

set restitch_block [ord::get_db_block]
set restitch_band [expr {round($::env(SCAN_BAND_UM) * [$restitch_block getDbUnitsPerMicron])}]

proc restitch_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# SI pins reached from a net through buffers only
proc restitch_next_si {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[restitch_is_buffer $inst]} {
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[restitch_next_si $out]
      }
    }
  }
  return $found
}

# Serpentine order of {x y item} entries over bands
proc restitch_serpentine {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y item
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Chains as stitched
set restitch_chains {}
foreach word $::env(SCAN_CHAINS) {
  lassign [split $word :] clock index
  set port [$restitch_block findBTerm "scan_in\[$index\]"]
  set out_buffer [$restitch_block findInst "scan_out_buffer_$index"]
  if {$port eq "NULL" || $out_buffer eq "NULL"} {
    error "scan_restitch: chain $index has no scan_in port or scan_out buffer"
  }
  set flops {}
  set net [$port getNet]
  set entry_net ""
  set limit [llength [$restitch_block getInsts]]
  while {[llength $flops] <= $limit} {
    set next [restitch_next_si $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "scan_restitch: chain $index forks after [llength $flops] flops"
    }
    set shift_in [lindex $next 0]
    if {$entry_net eq ""} {
      set entry_net [$shift_in getNet]
    }
    set flop [$shift_in getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $flops] == 0} {
    error "scan_restitch: chain $index reaches no flop"
  }
  dict lappend restitch_chains $clock [list $index [llength $flops] $entry_net $out_buffer $flops]
}

# Regroup and stitch each clock's flops
set restitch_dropped {}
set restitch_hops 0
dict for {clock chains} $restitch_chains {
  set groups {}
  foreach chain $chains {
    foreach flop [lindex $chain 4] {
      set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
      set key [expr {$driver eq "NULL" ? "root" : [[$driver getInst] getName]}]
      dict lappend groups $key $flop
    }
  }
  set group_entries {}
  dict for {key members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set placed {}
    foreach flop $members {
      lassign [$flop getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend placed [list $x $y $flop]
    }
    set count [llength $members]
    lappend group_entries [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [restitch_serpentine $placed $restitch_band]]
  }
  set ordered {}
  foreach members [restitch_serpentine $group_entries $restitch_band] {
    lappend ordered {*}$members
  }

  set start 0
  foreach chain $chains {
    lassign $chain index length entry_net out_buffer old
    set flops [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    # A chain that ends on a synchroniser's first stage would time the metastable flop to a port.
    if {[string match *meta* [[lindex $flops end] getName]]} {
      set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    }
    set previous $entry_net
    set previous_group ""
    foreach flop $flops {
      set shift_in [$flop findITerm SI]
      set old_net [$shift_in getNet]
      if {$old_net ne $previous} {
        $shift_in disconnect
        $shift_in connect $previous
        lappend restitch_dropped $old_net
      }
      set group [[[[$flop findITerm CLK] getNet] getFirstOutput] getInst]
      if {$group ne $previous_group} {
        incr restitch_hops
      }
      set previous_group $group
      set previous [[$flop findITerm QN] getNet]
    }
    set tail [$out_buffer findITerm A]
    if {[$tail getNet] ne $previous} {
      lappend restitch_dropped [$tail getNet]
      $tail disconnect
      $tail connect $previous
    }
    puts "scan_restitch: chain $index ($clock): $length flops"
  }
}

# Buffers left driving nothing, which only carried the old hops
set restitch_removed 0
while {[llength $restitch_dropped]} {
  set net [lindex $restitch_dropped 0]
  set restitch_dropped [lrange $restitch_dropped 1 end]
  if {[llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![restitch_is_buffer [$driver getInst]]} {
    continue
  }
  set buffer [$driver getInst]
  set upstream [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  lappend restitch_dropped $upstream
  incr restitch_removed
}
puts "scan_restitch: $restitch_hops hops between clock drivers, $restitch_removed buffers removed"
