# Scan flops and clock-gate test enables, before placement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQN to SDFH of the same drive and Vt
# swapMaster refuses masters with other pins, so each flop is rebuilt under its own name.
# SI takes the flop's own QN until the chains are stitched, which needs no tie cell.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for [$inst getName] ($master_name)"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set shift_net [dict get $nets QN]
  if {$shift_net eq "NULL"} {
    set shift_net [dict get $nets D]
  }
  [$scan_flop findITerm SI] connect $shift_net
  incr swapped
}

# Clock-gate test enables
# Gates that synthesis inferred come with SE on a tie cell. Join them to scan_en and
# drop the tie cells that are left without a load. Any other SE net is the RTL's own.
set joined 0
set orphans {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL"} {
    $test_enable connect $scan_enable
    incr joined
    continue
  }
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
  lappend orphans $net
}
source [file join [file dirname [info script]] tie_cells.tcl]
set removed [remove_unloaded_ties $orphans]

set unswapped 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr unswapped
  }
}
puts "scan_swap: $swapped flops swapped to SDFH, $unswapped left, $joined clock gates joined to scan_en, $removed tie cells removed"
if {$unswapped > 0} {
  error "scan_swap: $unswapped DFFHQN flops have no scan twin"
}
