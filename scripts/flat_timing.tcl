# Flat timing of feshie_scl with the lanes read as netlists, one mode and corner a session
#
#   FLAT_MODE=func FLAT_CORNER=SS sta -no_splash -exit scripts/flat_timing.tcl

namespace eval flat {
  variable failures {}
  variable loaded 0
}

proc flat::setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc flat::number {name default} {
  set value [flat::setting $name $default]
  if {![string is double -strict $value]} {
    error "$name is a number, not '$value'"
  }
  return $value
}

proc flat::readable {what path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "$what $path is missing or unreadable"
  }
  return [file normalize $path]
}

proc flat::step {text} {
  variable started
  if {![info exists started]} {
    set started [clock milliseconds]
  }
  puts [format "flat: %-28s %6.1f s" $text [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# Report text of a script run in the caller's scope
proc flat::capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $result
  }
  return $text
}

proc flat::ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Settings
set flat::repo [file normalize [file join [file dirname [info script]] ..]]
set flat::mode [flat::setting FLAT_MODE func]
set flat::corner [flat::setting FLAT_CORNER SS]
set flat::tag "$flat::mode $flat::corner"
set flat::lanes {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}

proc flat::load {} {
  variable mode
  variable corner
  variable repo

  if {$mode ni {func shift}} {
    error "FLAT_MODE is func or shift, not '$mode'"
  }
  if {$corner ni {SS FF TT}} {
    error "FLAT_CORNER is SS, FF or TT, not '$corner'"
  }
  set top_dir [flat::setting FLAT_TOP_DIR $repo/build/signoff/feshie_scl]
  set lane_dir [flat::setting FLAT_LANE_DIR $repo/build/signoff/scl_lane]
  variable max_unannotated [flat::number FLAT_MAX_UNANNOTATED 10]
  variable path_count [flat::number FLAT_PATHS 10]
  variable work [file normalize [flat::setting FLAT_WORK $repo/build/flat]]
  file mkdir $work/liberty

  # Liberty
  flat::step "reading Liberty"
  suppress_msg 1212
  set nldm [flat::setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
  set libs {}
  foreach vt {LVT SLVT} {
    foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
      lappend libs $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date$suffix
    }
  }
  lappend libs $nldm/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib $nldm/fakeram_256x64.lib $nldm/fakeram7_64x256.lib
  foreach lib $libs {
    set lib [flat::readable Liberty $lib]
    # The kit's clock gate puts a when condition on its falling CLK to GCLK arc. Where case
    # analysis holds the gate open, the timer then drops the default arc and no clock edge
    # reaches the gated registers, so we read a copy without that condition.
    if {[string match *_SEQ_* $lib]} {
      set channel [open $lib rb]
      set text [read $channel]
      close $channel
      set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
      if {[regsub -all $pattern $text {\1} text]} {
        # Sessions run side by side. Each writes a copy of its own and renames it into place.
        set lib $work/liberty/[file tail $lib]
        set part $lib.[pid]
        set channel [open $part wb]
        puts -nonewline $channel $text
        close $channel
        file rename -force $part $lib
      }
    }
    read_liberty $lib
  }

  # Netlists
  flat::step "reading netlists"
  read_verilog [flat::readable "top netlist" [flat::setting FLAT_TOP_NETLIST $top_dir/layout/final.v]]
  read_verilog [flat::readable "lane netlist" [flat::setting FLAT_LANE_NETLIST $lane_dir/layout/final.v]]
  if {![link_design feshie_scl]} {
    error "feshie_scl does not link"
  }
  foreach lane $flat::lanes {
    set cell [get_cells -quiet $lane]
    if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
      error "$lane is not an instance of the scl_lane module"
    }
    if {![llength [get_cells -quiet $lane/*]]} {
      error "$lane holds no cells"
    }
  }

  # Parasitics
  # The top goes first. The lanes' port nets join the top's networks at the lane pins, and a
  # later read of the top would replace the joined networks.
  flat::step "reading parasitics"
  set top_spef [flat::setting FLAT_TOP_SPEF $top_dir/parasitics/$corner.spef]
  set lane_spef [flat::setting FLAT_LANE_SPEF $lane_dir/parasitics/$corner.spef]
  variable annotated [expr {$top_spef ne "none" && $lane_spef ne "none"}]
  set reads {}
  if {$top_spef ne "none"} {
    lappend reads {} [flat::readable "top parasitics" $top_spef]
  }
  if {$lane_spef ne "none"} {
    set lane_spef [flat::readable "lane parasitics" $lane_spef]
    foreach lane $flat::lanes {
      lappend reads [list -path $lane] $lane_spef
    }
  }
  variable spef_warnings 0
  foreach {path file} $reads {
    set text [flat::capture { read_spef {*}$path $file }]
    puts -nonewline $text
    incr spef_warnings [regexp -all -line {^Warning} $text]
  }

  # Constraints
  # The top's port budgets count from the mean clock arrival at its own registers, as in the
  # top's sign-off where each lane is one cell. The lane registers stay out of that mean.
  flat::step "reading constraints"
  set sdc [flat::readable constraints [flat::setting FLAT_SDC $repo/flow/constraints/feshie_scl.sdc]]
  set ::SIGNOFF_MODE $mode
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  rename ::sta::all_registers ::sta::all_registers_everywhere
  proc ::sta::all_registers {args} {
    lmap pin [all_registers_everywhere {*}$args] {
      if {[string match u_lane*/* [get_full_name $pin]]} continue
      set pin
    }
  }
  set here [pwd]
  cd $repo
  set failed [catch {uplevel #0 [list source $sdc]} message]
  cd $here
  rename ::sta::all_registers {}
  rename ::sta::all_registers_everywhere ::sta::all_registers
  if {$failed} {
    error "constraints: $message"
  }
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # The macros' 10% derate is in the lane's constraints, which a flat run does not read.
  set macros [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x256}]
  if {[llength $macros] != 2} {
    error "the fakeram Liberty cells are not loaded"
  }
  set_timing_derate -early 0.90 -cell_delay $macros
  set_timing_derate -late 1.10 -cell_delay $macros

  flat::step "loaded"
  set flat::loaded 1
}

# Drivers without parasitics, or with loads that their parasitics miss, listed in a file.
# Outputs that drive nothing, such as the clock tree's dummy loads, have no wire to annotate
# and are left out of the count.
proc flat::unannotated {file} {
  set text [flat::capture { report_parasitic_annotation -report_unannotated }]
  set channel [open $file w]
  puts $channel $text
  close $channel
  if {![regexp {Found (\d+) unannotated drivers} $text -> whole]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partly]} {
    error "unexpected parasitic annotation report: [string range $text 0 400]"
  }
  set listed {}
  foreach line [split $text \n] {
    if {[string match "Found * partially unannotated*" $line]} {
      break
    }
    if {[regexp {^ (\S+)$} $line -> name]} {
      lappend listed $name
    }
  }
  if {[llength $listed] != $whole} {
    error "the parasitic annotation report lists [llength $listed] of $whole unannotated drivers"
  }
  variable floating 0
  foreach name $listed {
    if {![flat::drives_load $name]} {
      incr floating
    }
  }
  expr {$whole - $floating + $partly}
}

# Whether a driver, a pin or a top port, has a wire to any load
proc flat::drives_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      return 1
    }
    set pin [sta::get_port_pin $port]
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

proc flat::report_timing {} {
  variable work
  variable path_count
  variable max_unannotated
  set base $work/flat_${flat::mode}_$flat::corner

  set unannotated -1
  if {$flat::annotated} {
    set unannotated [flat::unannotated $base.unannotated]
  }
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    puts "Port budgets of $clock count from $pin"
  }
  foreach lane $flat::lanes {
    set values {}
    foreach load [get_pins -quiet -of_objects [get_nets $lane/scan_en]] {
      if {[get_property $load direction] eq "input"} {
        dict set values [sta::pin_sim_logic_value $load] 1
      }
    }
    if {[dict keys $values] ni {0 1}} {
      puts "Note: scan_en does not hold one value inside $lane ([join [dict keys $values] {, }])."
    }
  }

  # Slack
  set worst_setup [sta::worst_slack_cmd max]
  set worst_hold [sta::worst_slack_cmd min]
  set tns [sta::total_negative_slack_cmd max]
  if {$worst_setup > 1e-3 || $worst_hold > 1e-3} {
    error "no constrained setup or hold path"
  }
  foreach {side name} {max setup min hold} {
    puts "\nWorst $name paths, $flat::tag"
    report_checks -path_delay $side -group_path_count $path_count -format end
    report_checks -path_delay $side -group_path_count $path_count -fields {slew cap input_pins} \
      -digits 1 > $base.$name
  }
  puts "\nFull paths in $base.setup and $base.hold"

  # Verdict
  set verdict PASS
  set reasons {}
  if {$worst_setup < 0 || $worst_hold < 0} {
    set verdict FAIL
    lappend reasons "negative slack"
  }
  if {$unannotated > $max_unannotated} {
    set verdict FAIL
    lappend reasons "drivers not fully annotated, listed in $base.unannotated"
  }
  if {$flat::spef_warnings} {
    set verdict FAIL
    lappend reasons "$flat::spef_warnings warnings while reading parasitics"
  }
  if {$unannotated < 0 && $verdict eq "PASS"} {
    set verdict DRY
    lappend reasons "no parasitics read"
  }
  if {$unannotated >= 0} {
    puts "Parasitics: $unannotated drivers not fully annotated, $flat::floating outputs without loads left out"
  }
  puts [format "FLAT %-5s %s  WNS %7s ps  TNS %9s ps  worst setup %7s ps  worst hold %7s ps  unannotated %s (bound %s)  %s%s" \
    $flat::mode $flat::corner [flat::ps [expr {min(0.0, $worst_setup)}]] [flat::ps $tns] [flat::ps $worst_setup] \
    [flat::ps $worst_hold] [expr {$unannotated < 0 ? "n/a" : $unannotated}] $max_unannotated $verdict \
    [expr {[llength $reasons] ? " ([join $reasons {, }])" : ""}]]
  if {$verdict eq "FAIL"} {
    lappend flat::failures "flat timing"
  }
}

if {[catch {flat::load} message]} {
  puts "FLAT $flat::tag ERROR $message"
  exit 2
}
if {[info exists ::flat_load_only] && $::flat_load_only} {
  return
}
if {[catch {flat::report_timing} message]} {
  puts "FLAT $flat::tag ERROR $message"
  exit 2
}
if {[flat::setting FLAT_BOUNDARY 1]} {
  source [file join [file dirname [info script]] boundary_skew.tcl]
}
exit [expr {[llength $flat::failures] ? 1 : 0}]
