# ECO detailed route, one try a session
# A second detailed_route in one OpenROAD session did not converge in run top-t: its
# second ECO round's route stopped on DRT-1231, and the tries after it in the same
# session stayed at 484 violations for 30 passes. The database of the last try, routed
# again in a new session, was clean after four passes. So a try that stops on DRT-1231 or
# ends with violations writes eco_route.odb, and the next try is eco_route.tcl in a
# session of its own.

# Signal nets named in a detailed route's violation report
proc eco_report_nets {block report_file} {
  set nets {}
  if {![file exists $report_file]} {
    return $nets
  }
  set report [open $report_file]
  foreach name [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $report]]] {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  close $report
  return $nets
}

proc eco_clear_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# One detailed route. Returns 1 when it ended clean, or when it is the last try, which
# keeps what violations are left for the final report. A pin without an access point
# (DRT-1231) gets its cell flipped in its row, which keeps the footprint and gives the
# pins other access, and the cell's nets lose their wires. The error that the catch
# returns holds only the code, so the pin is read from the router's output. Nets of
# violations left at the end lose their wires.
proc eco_route_try {block drc_report last} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]
  set route_output [utl::teeStringEnd]

  if {!$failed} {
    set left [eco_report_nets $block $drc_report]
    if {[llength $left] == 0} {
      return 1
    }
    if {$last} {
      puts "eco_route: violations left on [llength $left] nets after the last try"
      return 1
    }
    eco_clear_wires $left
    puts "eco_route: violations left on [llength $left] nets, their wires cleared"
    return 0
  }
  if {$last || ![string match *DRT-1231* $message]} {
    error "eco_route: detailed route failed: $message"
  }

  set flip {R0 MY MY R0 MX R180 R180 MX}
  set flipped 0
  foreach line [split $route_output "\n"] {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name]} continue
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    set orient [$inst getOrient]
    if {![dict exists $flip $orient]} continue
    lassign [$inst getLocation] x y
    $inst setOrient [dict get $flip $orient]
    $inst setLocation $x $y
    set nets {}
    foreach inst_iterm [$inst getITerms] {
      set net [$inst_iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
    eco_clear_wires $nets
    puts "eco_route: $pin_name has no access point, [$inst getName] flipped from $orient"
    incr flipped
  }
  if {$flipped == 0} {
    error "eco_route: DRT-1231 named no pin of a cell that can be flipped: $message"
  }
  return 0
}

# The routed database with fill, or the database for the next try
proc eco_route_write {results clean} {
  if {!$clean} {
    write_db $results/eco_route.odb
    write_sdc -no_timestamp $results/eco_route.sdc
    puts "eco_route: written eco_route.odb for the next try"
    return
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $results/6_1_fill.odb
  write_sdc -no_timestamp $results/6_1_fill.sdc
  file delete $results/eco_route.odb $results/eco_route.sdc
}
