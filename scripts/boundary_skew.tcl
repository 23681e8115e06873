# Clock insertion delay and skew at the lane boundaries, in the flat timing session or alone
#
#   FLAT_MODE=func FLAT_CORNER=FF sta -no_splash -exit scripts/boundary_skew.tcl

namespace eval boundary {
  variable alone [expr {![info exists ::flat::loaded] || !$::flat::loaded}]
}

if {$boundary::alone} {
  set ::flat_load_only 1
  source [file join [file dirname [info script]] flat_timing.tcl]
}

# The lane is built with this much more hold margin than the top, so boundary skews above it
# are counted even while the boundary hold slack is met.
set boundary::hold_margin [flat::number FLAT_LANE_HOLD_MARGIN 6]

proc boundary::side {pin} {
  if {[regexp {^(u_lane\d+)/} $pin -> lane]} {
    return $lane
  }
  return top
}

# The worst path through the pins to each endpoint, for setup and for hold, read from the
# JSON path report into dicts. Times are in seconds.
proc boundary::crossings {pins} {
  set text [flat::capture {
    report_checks -path_delay min_max -through $pins -format json \
      -group_path_count 100000000 -endpoint_path_count 1
  }]
  if {![regexp {\{"checks": \[} $text]} {
    error "unexpected path report: [string range $text 0 400]"
  }
  set found {}
  set path {}
  set list ""
  foreach line [split $text \n] {
    if {[regexp {^  "(source_clock_path|source_path|target_clock_path)": \[} $line -> list]} {
      continue
    }
    if {[regexp {^  \],?$} $line]} {
      set list ""
    } elseif {[regexp {^  "(path_type|startpoint|endpoint)": "([^"]*)"} $line -> key value]} {
      dict set path $key $value
    } elseif {[regexp {^  "(crpr|slack)": (\S+?),?$} $line -> key value]} {
      dict set path $key $value
      if {$key eq "slack"} {
        lappend found $path
        set path {}
      }
    } elseif {$list ne "" && [regexp {^      "pin": "([^"]*)"} $line -> pin]} {
      dict set path $list $pin
    }
  }
  return $found
}

# Clock arrival at a register clock pin, early (min) or late (max), in seconds
proc boundary::arrival {name side} {
  set value [get_property [get_pins $name] arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e15} {
    error "no $side clock arrival at $name"
  }
  expr {$value * 1e-12}
}

proc boundary::stats {values} {
  if {![llength $values]} {
    return {0 - - -}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [llength $values] [flat::ps [tcl::mathfunc::min {*}$values]] \
    [flat::ps [expr {$sum / [llength $values]}]] [flat::ps [tcl::mathfunc::max {*}$values]]
}

proc boundary::by_skew {a b} {
  set difference [expr {[dict get $a skew] - [dict get $b skew]}]
  expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : 0)}
}

proc boundary::report {} {
  set margin $boundary::hold_margin
  puts "\nBoundary skew, $flat::tag"
  puts "Limit: hold slack >= 0 ps on every path across a lane boundary, flat."
  puts "The lane keeps $margin ps more hold margin than the top, so hold skews above $margin ps are counted."

  # Paths across the boundaries
  # Lanes share the top registers that take their outputs, so the outputs are traced one lane
  # at a time, or only the worst lane would show at each of those registers.
  set inputs {}
  set traces {}
  set lane_pins {}
  foreach lane $flat::lanes {
    set outputs {}
    foreach pin [get_pins $lane/*] {
      set direction [get_property $pin direction]
      if {[get_name $pin] eq "isp_clk"} {
        lappend lane_pins $pin
      } elseif {$direction eq "input"} {
        lappend inputs $pin
      } elseif {$direction eq "output"} {
        lappend outputs $pin
      }
    }
    if {![llength $outputs]} {
      error "$lane has no output pins"
    }
    lappend traces $outputs
  }
  if {[llength $lane_pins] != [llength $flat::lanes]} {
    error "not every lane has an isp_clk pin"
  }
  set paths {}
  foreach pins [linsert $traces 0 $inputs] {
    lappend paths {*}[boundary::crossings $pins]
  }

  # Skew of each register to register crossing
  # The skew is the capture clock arrival, with the reconvergence credit, less the launch clock
  # arrival. Hold takes the early launch and the late capture, setup the reverse. A positive
  # skew eats hold margin and a negative one setup margin.
  set rows {}
  set launching {}
  set capturing {}
  array set worst {}
  foreach path $paths {
    set from [boundary::side [dict get $path startpoint]]
    set to [boundary::side [dict get $path endpoint]]
    if {$from eq $to} {
      continue
    }
    set check [dict get {min hold max setup} [dict get $path path_type]]
    set key "$from to $to,$check"
    if {![info exists worst($key)] || [dict get $path slack] < [dict get $worst($key) slack]} {
      set worst($key) $path
    }
    if {![dict exists $path source_clock_path] || ![dict exists $path target_clock_path]} {
      continue
    }
    set launch [dict get $path source_clock_path]
    set capture [dict get $path target_clock_path]
    if {[get_ports -quiet $launch] ne "" || [get_ports -quiet $capture] ne ""} {
      continue
    }
    set early_late [dict get {hold {min max} setup {max min}} $check]
    set skew [expr {[boundary::arrival $capture [lindex $early_late 1]] + [dict get $path crpr]
                    - [boundary::arrival $launch [lindex $early_late 0]]}]
    lappend rows [dict merge $path [dict create skew $skew key $key]]
    if {$from eq "top"} {
      dict set launching $launch 1
    } else {
      dict set capturing $capture 1
    }
  }
  if {![llength $rows]} {
    error "no register to register path crosses a lane boundary"
  }

  # Insertion delay
  puts "\nClock insertion delay from the isp_clk port, in ps"
  puts [format "%-26s %6s %10s %10s %10s %10s" sinks count "early min" "early mean" "late mean" "late max"]
  set groups [list "top, launching to lanes" [dict keys $launching] "top, capturing from lanes" [dict keys $capturing]]
  set registers [all_registers -clock_pins]
  foreach lane $flat::lanes {
    # The lane pin itself has no timing node, so the cells that it feeds inside the lane stand for it.
    set names {}
    foreach load [get_pins -quiet -of_objects [get_nets $lane/isp_clk]] {
      if {[get_property $load direction] eq "input"} {
        lappend names [get_full_name $load]
      }
    }
    lappend groups "$lane clock input" $names
    set names {}
    foreach pin $registers {
      set name [get_full_name $pin]
      if {[string match $lane/* $name] && ![get_property [get_cells -of_objects $pin] is_memory]} {
        lappend names $name
      }
    }
    lappend groups "$lane registers" $names
  }
  foreach {group names} $groups {
    set early [lmap name $names { boundary::arrival $name min }]
    set late [lmap name $names { boundary::arrival $name max }]
    lassign [boundary::stats $early] count early_min early_mean
    lassign [boundary::stats $late] - - late_mean late_max
    if {!$count} {
      error "no clocked register in the group '$group'"
    }
    puts [format "%-26s %6s %10s %10s %10s %10s" $group $count $early_min $early_mean $late_mean $late_max]
  }

  # Crossings by lane and direction
  puts "\nRegister to register crossings, skew and worst slack, in ps"
  puts [format "%-16s %9s %10s %10s %10s %10s %10s %10s" crossing endpoints \
    "hold min" "hold max" "setup min" "setup max" "worst hold" "worst setup"]
  foreach lane $flat::lanes {
    foreach direction [list "top to $lane" "$lane to top"] {
      set counts {}
      set columns {}
      foreach check {hold setup} {
        set skews [lmap row $rows { if {[dict get $row key] ne "$direction,$check"} continue; dict get $row skew }]
        lassign [boundary::stats $skews] count low - high
        lappend counts $count
        lappend columns $low $high
      }
      foreach check {hold setup} {
        lappend columns [expr {[info exists worst($direction,$check)] ? [flat::ps [dict get $worst($direction,$check) slack]] : "-"}]
      }
      puts [format "%-16s %9s %10s %10s %10s %10s %10s %10s" $direction [lindex $counts 0] {*}$columns]
    }
  }
  foreach key [lsort [array names worst]] {
    if {![regexp {^(top to u_lane\d+|u_lane\d+ to top),} $key]} {
      puts "Note: [lindex [split $key ,] 0] also crosses a boundary, worst [lindex [split $key ,] 1] slack [flat::ps [dict get $worst($key) slack]] ps."
    }
  }

  # Largest hold skews
  set hold_rows [lmap row $rows { if {![string match *,hold [dict get $row key]]} continue; set row }]
  if {![llength $hold_rows]} {
    error "no register to register hold check crosses a lane boundary"
  }
  set hold_rows [lsort -decreasing -command boundary::by_skew $hold_rows]
  set over 0
  foreach row $hold_rows {
    if {[dict get $row skew] * 1e12 > $margin} {
      incr over
    }
  }
  puts "\nLargest hold skews, in ps"
  puts [format "%8s %8s  %s" skew slack "launch clock pin -> capture clock pin"]
  foreach row [lrange $hold_rows 0 [expr {$flat::path_count - 1}]] {
    puts [format "%8s %8s  %s -> %s" [flat::ps [dict get $row skew]] [flat::ps [dict get $row slack]] \
      [dict get $row source_clock_path] [dict get $row target_clock_path]]
  }

  # Verdict
  set worst_hold {}
  foreach key [array names worst *,hold] {
    if {$worst_hold eq "" || [dict get $worst($key) slack] < [dict get $worst_hold slack]} {
      set worst_hold $worst($key)
    }
  }
  if {$worst_hold eq ""} {
    error "no hold check crosses a lane boundary"
  }
  set verdict PASS
  if {[dict get $worst_hold slack] < 0} {
    set verdict FAIL
    lappend flat::failures "boundary hold"
  }
  set top_skew [lindex $hold_rows 0]
  puts [format "BOUNDARY %-5s %s  worst hold skew %7s ps (%d over %s ps)  worst hold %7s ps  %s" \
    $flat::mode $flat::corner [flat::ps [dict get $top_skew skew]] $over $margin \
    [flat::ps [dict get $worst_hold slack]] $verdict]
  puts "  worst hold path: [dict get $worst_hold startpoint] -> [dict get $worst_hold endpoint]"
}

if {[catch {boundary::report} message]} {
  puts "BOUNDARY $flat::tag ERROR $message"
  lappend flat::failures "boundary error"
  if {$boundary::alone} {
    exit 2
  }
}
if {$boundary::alone} {
  exit [expr {[llength $flat::failures] ? 1 : 0}]
}
