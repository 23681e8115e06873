# Top pins: pixel and RAW inputs west and outputs east, both within the spine, and the
# register port, clocks, resets and test ports on the north edge near the centre

set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDefUnits]
set die_width [expr {double([$die xMax]) / $micron}]
set core [$block getCoreArea]
set spine_centre [expr {double([$core yMin] + [$core yMax]) / 2.0 / $micron}]

proc top_pin_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name 0]
}

# Pins of the named patterns, in pattern order and bit order
proc top_pin_group {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set key [top_pin_key [$bterm getName]]
      if {[string match $pattern [lindex $key 0]]} {
        lappend matched [list {*}$key [$bterm getName]]
      }
    }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $matched]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# One pin every four tracks, centred on centre along the edge
proc top_pin_row {names edge layer centre track_offset track_pitch} {
  set die [[ord::get_db_block] getDieArea]
  set micron [[ord::get_db_block] getDefUnits]
  set die_width [expr {double([$die xMax]) / $micron}]
  set pitch [expr {4 * $track_pitch}]
  set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  set position [expr {$track_offset + round(($start - $track_offset) / $track_pitch) * $track_pitch}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
    }
    set size {0.256 0.024}
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return [llength $names]
}

# North pins on M7, one every four tracks nearest the centre, skipping the tracks under
# the top grid's M7 strap pairs. In run top-e a pin under a strap needed a step on M2,
# M4 or M6 to reach a free track, and above a lane those layers have no room (30
# overflows at the north edge).
# No pin stands within keep_out of the centre either. In run top-m the six register
# port nets whose pins stood within 6 um of the centre channel's edges stepped sideways
# into the channel on M8, which the detailed router cannot use, and their guides moved
# to M6 left 12 shorts with the lanes' M6 pins. Further away, a net can run straight
# down M7 over its lane into the spine.
proc top_north_row {names centre keep_out} {
  set die [[ord::get_db_block] getDieArea]
  set micron [[ord::get_db_block] getDefUnits]
  set die_height [expr {double([$die yMax]) / $micron}]
  set track_offset 0.016
  set pitch [expr {4 * 0.064}]
  # strap pairs of the top grid (VDD and VSS, 0.544 um each, 0.256 apart, every 10.8 um
  # from 2.0 um), with 0.1 um either side
  set strap_offset 2.0
  set strap_pitch 10.8
  set pair [expr {2 * 0.544 + 0.256}]
  set first [expr {$track_offset + round(($centre - $track_offset) / $pitch) * $pitch}]
  set free {}
  for {set i 0} {[llength $free] < [llength $names]} {incr i} {
    foreach position [lsort -unique [list [expr {$first + $i * $pitch}] [expr {$first - $i * $pitch}]]] {
      if {abs($position - $centre) < $keep_out} {
        continue
      }
      set phase [expr {fmod($position - $strap_offset + 10 * $strap_pitch, $strap_pitch)}]
      if {$phase > -0.1 && $phase < $pair + 0.1 || $phase > $strap_pitch - 0.1} {
        continue
      }
      if {[llength $free] < [llength $names]} {
        lappend free $position
      }
    }
  }
  foreach name $names position [lsort -real $free] {
    place_pin -pin_name $name -layer M7 -location [list $position $die_height] -pin_size {0.032 0.256} -force_to_die_boundary
  }
  return [llength $names]
}

set placed 0
incr placed [top_pin_row [top_pin_group {pix_in_valid pix_in_ready pix_in_sof pix_in_eol pix_in_data raw_in_valid raw_in_data}] \
  west M4 $spine_centre 0.012 0.048]
incr placed [top_pin_row [top_pin_group {pix_out_valid pix_out_ready pix_out_sof pix_out_eol pix_out_data raw_out_valid raw_out_data}] \
  east M4 $spine_centre 0.012 0.048]
incr placed [top_north_row [top_pin_group {scan_in scan_en scan_mode isp_rst_n isp_clk cfg_clk cfg_rst_n cfg_req cfg_we cfg_addr cfg_wdata cfg_ack cfg_rdata scan_out}] \
  [expr {$die_width / 2.0}] [expr {$::env(LANE_CHANNEL) / 2.0 + 16.0}]]

set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
if {$placed != $signal_pins} {
  error "top_pins: placed $placed of $signal_pins pins"
}
puts "top_pins: $placed pins placed"
