# Procs shared by the layout checks that read a database

set repo_root [file normalize [file join [file dirname [info script]] .. ..]]

# Input path from the environment, else the default under the repository
proc input_path {variable default} {
  global repo_root
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return [file join $repo_root $default]
}

# A missing or unreadable input ends the check with exit code 2, so make never
# takes it for a pass.
proc input_fail {check message} {
  puts "$check: FAIL, $message"
  exit 2
}

# Read one database into its own dbDatabase, so a check can hold both levels
proc open_block {check path design} {
  if {![file isfile $path] || ![file readable $path]} {
    input_fail $check "no database at $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    input_fail $check "$path is not a database ($message)"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    input_fail $check "$path holds no design"
  }
  set block [$chip getBlock]
  if {[$block getName] ne $design} {
    input_fail $check "$path holds [$block getName], not $design"
  }
  return $block
}

proc um {block dbu} {
  return [expr {double($dbu) / [$block getDefUnits]}]
}

# Standard cells that carry logic: no macros, filler, decap or tap cells
proc logic_cell {master} {
  if {[$master isBlock] || ![string match CORE* [$master getType]]} {
    return 0
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    return 0
  }
  return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}
