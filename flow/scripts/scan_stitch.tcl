# Scan chains, stitched in placement order after global placement
#
# SCAN_CHAINS lists one CLOCK:INDEX word a chain, for example "isp_clk:16 isp_clk:17
# cfg_clk:18". The scan flops of each clock are ordered in a serpentine over bands of
# SCAN_BAND_UM and cut into that clock's chains in turn. SDFH has only QN, so every stage
# inverts and the shift pattern at scan_out[INDEX] alternates with the chain's length.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($::env(SCAN_BAND_UM) * $dbu)}]

# Clock root of a flop
# Walks back through clock gates and single-input cells to the clock port.
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_clock_root [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan_stitch: no clock port found behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend flops $clock [list $row $key $inst]
}

set chains_of {}
foreach word $::env(SCAN_CHAINS) {
  lassign [split $word :] clock index
  dict lappend chains_of $clock $index
}
foreach clock [dict keys $flops] {
  if {![dict exists $chains_of $clock]} {
    error "scan_stitch: [llength [dict get $flops $clock]] scan flops on $clock, which has no chain"
  }
}

# Port net, created for a scan_in whose net synthesis removed
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Stitch
set out_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set orphans {}
set summary {}
dict for {clock indices} $chains_of {
  if {![dict exists $flops $clock]} {
    error "scan_stitch: chains named on $clock, which clocks no scan flop"
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]] {
    lappend ordered [lindex $entry 2]
  }
  set total [llength $ordered]
  set count [llength $indices]
  set start 0
  for {set number 0} {$number < $count} {incr number} {
    set index [lindex $indices $number]
    set end [expr {($number + 1) * $total / $count}]
    set chain [lrange $ordered $start [expr {$end - 1}]]
    set start $end
    if {![llength $chain]} {
      error "scan_stitch: chain $index on $clock is empty"
    }

    # A chain that ends on a synchroniser's first stage would time the metastable flop to a port.
    if {[string match *meta* [[lindex $chain end] getName]]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }

    set previous [scan_port_net $block "scan_in\[$index\]"]
    foreach flop $chain {
      set shift_in [$flop findITerm SI]
      $shift_in disconnect
      $shift_in connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        [$flop findITerm QN] connect $previous
      }
    }

    # The port leaves its tie cell for a buffer on the last flop's output, which also
    # drives functional logic.
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$out_port eq "NULL"} {
      error "scan_stitch: no port scan_out\[$index\]"
    }
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
      $out_port disconnect
      lappend orphans $tie_net
    }
    set buffer [odb::dbInst_create $block $out_buffer "scan_out_buffer_$index"]
    set port_net [odb::dbNet_create $block "scan_out_net_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $out_port connect $port_net
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED
    lappend summary "chain $index ($clock): [llength $chain] flops"
  }
}

# Tie cells left without a load
source [file join [file dirname [info script]] tie_cells.tcl]
set removed [remove_unloaded_ties $orphans]

global_connect

foreach line $summary {
  puts "scan_stitch: $line"
}
puts "scan_stitch: $removed tie cells removed"
