# After global placement of the top (POST_GLOBAL_PLACE_TCL of feshie_scl only)

# RAW pass-through stages near each end of the die
# Only wire lies between the pass-through's two register stages, so global placement
# sees the same wire length anywhere on the line from the west pins to the east pins,
# and in run top-o it put both stages in the middle (x 258 to 474 um). The first stage
# then stood about 320 um from its input pins, with 400 ps of the period spent outside,
# and its paths were the worst at sign-off (-42.3 ps). Each stage moves into a band
# RAW_BAND_UM wide centred at RAW_STAGE_FRACTION and at one minus that of the die's
# width, keeping the order of its cells in x and their y. Detailed placement then
# legalises them, and design repair buffers the longer wire between the stages, which
# has the whole period.
proc raw_stage_move {pattern centre_um} {
  set block [ord::get_db_block]
  set micron [$block getDefUnits]
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && ![$inst isFixed]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    error "top_raw_place: no cell matches $pattern"
  }
  set xs {}
  foreach inst $cells {
    lappend xs [lindex [$inst getLocation] 0]
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set band [expr {$::env(RAW_BAND_UM) * $micron}]
  set start [expr {$centre_um * $micron - $band / 2.0}]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {int($start + double($x - $low) / max(1, $high - $low) * $band)}] $y
  }
  puts [format "top_raw_place: %d cells from x %.1f..%.1f um to %.1f..%.1f um" [llength $cells] \
    [expr {$low / double($micron)}] [expr {$high / double($micron)}] \
    [expr {$start / $micron}] [expr {($start + $band) / $micron}]]
}

set raw_die_um [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDefUnits])}]
raw_stage_move {^u_raw\.(data_a|valid_a)(\\\[|\$)} [expr {$::env(RAW_STAGE_FRACTION) * $raw_die_um}]
raw_stage_move {^u_raw\.(raw_out_data|valid_b|u_gate_b)(\\\[|\$|\.)} [expr {(1 - $::env(RAW_STAGE_FRACTION)) * $raw_die_um}]

# Buffers placed for the stages' old place
# Timing-driven global placement keeps the buffers that its repair put on the RAW nets
# while both stages stood in the middle, and the move above leaves them there. In run
# top-q the path from raw_in_data[114] at x = 0 to its first stage register at x = 150 um
# ran out to a buffer at x = 383 um and back (393 ps at SS, setup -50.6 ps), and each
# output inverter behind a second stage register's QN stood in the middle too (-7.9 ps).
# Every buffer but the port buffers on the nets into a stage register's D pin and after
# its output is taken out, the inverters after its output move onto the register, and
# design repair (the next step) buffers the nets again along their new routes. A gate
# that drives a stage register's D pin alone moves onto the register as well, with the
# single-load buffers in front of it taken out: without that, u_raw.valid_a's AND gate
# stayed at x = 365 um, 220 um east of its register, and its path from raw_in_valid
# read -93.3 ps at SS after the tree stage, the worst of the RAW stages. On a copy of run top-q's
# globally placed database, with ideal clocks at SS: raw_in setup from -119.3 to +356.7 ps,
# raw_out from -421.6 to +217.0 ps, between the stages from -70.2 to +428.5 ps.
proc raw_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
proc raw_is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}
# The port buffers stay: sign-off wants a buffer at every port that switches.
proc raw_at_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}
# Buffers after a stage register's output; inverters there move onto the register
proc raw_forward {net x y found_var moved_var} {
  upvar $found_var found
  upvar $moved_var moved
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $found [$inst getName]] || [dict exists $moved [$inst getName]]} continue
    if {[raw_is_buffer $inst]} {
      if {[raw_at_port $inst]} continue
      dict set found [$inst getName] 1
    } elseif {[raw_is_inverter $inst]} {
      $inst setLocation $x $y
      dict set moved [$inst getName] 1
    } else {
      continue
    }
    raw_forward [[$inst getFirstOutput] getNet] $x $y found moved
  }
}
# Loads of a net: input pins and ports
proc raw_load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
# A logic gate: neither buffer nor inverter, with no clock pin
proc raw_is_gate {inst} {
  return [expr {![raw_is_buffer $inst] && ![raw_is_inverter $inst] && [$inst findITerm CLK] eq "NULL" &&
    ![[$inst getMaster] isBlock] && [llength [$inst getITerms]] > 2}]
}
# Buffers in front of a pin, each driving nothing else, back to a port buffer or a
# branch
proc raw_backward {net found_var} {
  upvar $found_var found
  while {[raw_load_count $net] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set up [$driver getInst]
    if {![raw_is_buffer $up] || [raw_at_port $up] || [dict exists $found [$up getName]]} break
    dict set found [$up getName] 1
    set net [[$up findITerm A] getNet]
  }
}
proc raw_strip_buffers {} {
  set block [ord::get_db_block]
  set found [dict create]
  set moved [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^u_raw\.(data_a|valid_a|raw_out_data|valid_b)(\\\[|\$)} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isOutputSignal]} {
        lassign [$inst getLocation] x y
        raw_forward $net $x $y found moved
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
        # a gate that drives this D pin alone moves onto the register too
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [raw_is_gate [$driver getInst]] && [raw_load_count $net] == 1} {
          set gate [$driver getInst]
          lassign [$inst getLocation] x y
          $gate setLocation $x $y
          dict set moved [$gate getName] 1
          foreach input [$gate getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              raw_backward [$input getNet] found
            }
          }
        } else {
          raw_backward $net found
        }
      }
    }
  }
  set names [dict keys $found]
  puts "top_raw_place: [llength $names] buffers found on the RAW stages' nets, [dict size $moved] inverters and gates moved to their register"
  # remove_buffers with no cell strips every buffer
  set cells [get_cells -quiet $names]
  if {[llength $names] == 0 || [llength $cells] != [llength $names]} {
    error "top_raw_place: [llength $names] buffers found, [llength $cells] cells matched"
  }
  set before [llength [get_cells -quiet *]]
  remove_buffers {*}$names
  set after [llength [get_cells -quiet *]]
  if {$before - $after > [llength $names]} {
    error "top_raw_place: remove_buffers took [expr {$before - $after}] cells out, more than [llength $names]"
  }
  puts "top_raw_place: [expr {$before - $after}] of them removed"
}

raw_strip_buffers
estimate_parasitics -placement

# Scan chains by location, as in every level
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
