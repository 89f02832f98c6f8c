# ----------------------------------------------------------------------------
# pins.tcl  Port pins on the south and north edges
# ----------------------------------------------------------------------------

source flow/open.tcl

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]

set die_ux [expr {double([$die xMax]) / $micron}]
set die_uy [expr {double([$die yMax]) / $micron}]
set middle [expr {double([$die xMin] + [$die xMax]) / 2 / $micron}]

# Bits of a port, lowest index first
proc port_bits {block name} {
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.+)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {$bits eq {}} {
    error "pins: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# ============================================================================
# Pin slots
# ============================================================================

# Track positions of a vertical layer, in microns
set slots {}
foreach layer_name $pin_layers {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  dict set slots $layer_name [lmap x [$grid getGridX] {expr {double($x) / $micron}}]
}

# M5 pins keep clear of the level's M5 supply straps, which run the full
# core height. The straps alternate VDD and VSS every half pitch.
set core_lx  [expr {double([$core xMin]) / $micron}]

# The top's M7 straps, which the grid puts on the M7 track midway between
# the first two reserved tracks, drop stacked vias to the rails through M5.
if {[info exists m7_pitch]} {
  set m7_grid [$block findTrackGrid [$tech findLayer M7]]
  set m7_center [expr {double([lindex [$m7_grid getGridX] [expr {$reserved_every / 2}]]) / $micron}]
}

proc clear_of_straps {layer_name x} {
  global core_lx m5_offset m5_pitch m5_width m7_center m7_pitch m7_width
  if {$layer_name ne "M5"} {
    return 1
  }
  if {[info exists m5_pitch]} {
    set strap_keepout [expr {$m5_width / 2 + 0.072}]
    set half [expr {$m5_pitch / 2}]
    set phase [expr {fmod($x - ($core_lx + $m5_offset + $m5_width / 2), $half)}]
  } elseif {[info exists m7_pitch]} {
    set strap_keepout [expr {$m7_width / 2 + 0.12}]
    set half [expr {$m7_pitch / 2}]
    set phase [expr {fmod($x - $m7_center, $half)}]
  } else {
    return 1
  }
  if {$phase < 0} {
    set phase [expr {$phase + $half}]
  }
  return [expr {$phase > $strap_keepout && $half - $phase > $strap_keepout}]
}

proc pin_row {names start step edge_y {dry 0}} {
  global slots pin_layers
  set used [dict create]
  foreach layer_name $pin_layers {
    dict set used $layer_name -1e9
  }
  set last $start
  set positions {}
  set turn 0
  foreach name $names {
    set layer_name [lindex $pin_layers [expr {$turn % [llength $pin_layers]}]]
    set tracks [dict get $slots $layer_name]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set least [expr {max($last + 0.001, [dict get $used $layer_name] + $step * $pitch - 0.001)}]
    set x ""
    foreach track $tracks {
      if {$track >= $least && [clear_of_straps $layer_name $track]} {
        set x $track
        break
      }
    }
    if {$x eq ""} {
      error "pins: edge too short for $name"
    }
    dict set used $layer_name $x
    set last $x
    lappend positions [list $name $layer_name $x]
    incr turn
  }
  if {!$dry} {
    foreach position $positions {
      lassign $position name layer_name x
      place_pin -pin_name $name -layer $layer_name -location [list $x $edge_y] -force_to_die_boundary
    }
  }
  return $positions
}

proc row_span {positions} {
  return [expr {[lindex $positions end 2] - [lindex $positions 0 2]}]
}

if {![info exists partition_master]} {

  # ==========================================================================
  # Partition south edge
  # ==========================================================================

  # Controller ports in the controller's order, centred on the edge
  set south {}
  set order [open $south_order]
  while {[gets $order line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend south $line
    }
  }
  close $order
  if {[llength $south] != [llength [lsearch -all -inline -regexp [lmap b [$block getBTerms] {$b getName}] {^(rd|rsp|wb|snp|pat)_}]]} {
    error "pins: $south_order does not list every controller port bit"
  }

  set span [row_span [pin_row $south 0 $south_step 0 1]]
  pin_row $south [expr {$middle - $span / 2}] $south_step 0

  # ==========================================================================
  # Partition north edge
  # ==========================================================================

  # The clock sits at the middle, the top's ports either side of it
  place_pin -pin_name clk -layer M5 -location [list $middle $die_uy] -force_to_die_boundary

  set west {}
  foreach name $north_west {
    lappend west {*}[port_bits $block $name]
  }
  set east {}
  foreach name $north_east {
    lappend east {*}[port_bits $block $name]
  }
  set gap 1.0
  set span [row_span [pin_row $west 0 $north_step $die_uy 1]]
  pin_row $west [expr {$middle - $gap - $span}] $north_step $die_uy
  pin_row $east [expr {$middle + $gap}] $north_step $die_uy

} else {

  # ==========================================================================
  # Top south edge
  # ==========================================================================

  # Each mcN_ pin lies straight below the partition pin that it feeds, on the
  # same layer, so the two meet at the die edge.
  foreach bterm [$block getBTerms] {
    if {![regexp {^mc([0-9]+)_(.+)$} [$bterm getName] -> index pin_name]} {
      continue
    }
    set inst [$block findInst [format $partition_name $index]]
    set iterm [$inst findITerm $pin_name]
    set box [$iterm getBBox]
    set layer_name ""
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer_name [[$geometry getTechLayer] getName]
      }
    }
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $micron}]
    place_pin -pin_name [$bterm getName] -layer $layer_name -location [list $x 0] -force_to_die_boundary
  }

  # ==========================================================================
  # Top north edge
  # ==========================================================================

  # Scan ports of a partition stand above its own scan pins, on the nearest
  # M5 track clear of the straps. The clock, the resets, the bus and the
  # top's own chains sit around the middle.
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction bit]} {
      continue
    }
    set partition_index [expr {$bit / $scan_chains_per_partition}]
    if {$partition_index >= $partitions} {
      continue
    }
    set inst [$block findInst [format $partition_name $partition_index]]
    set iterm [$inst findITerm "scan_$direction\[[expr {$bit % $scan_chains_per_partition}]\]"]
    set box [$iterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $micron}]
    set nearest ""
    foreach track [dict get $slots M5] {
      if {[clear_of_straps M5 $track] && ($nearest eq "" || abs($track - $x) < abs($nearest - $x))} {
        set nearest $track
      }
    }
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $nearest $die_uy] -force_to_die_boundary
  }

  place_pin -pin_name clk -layer M5 -location [list $middle $die_uy] -force_to_die_boundary

  set west {}
  foreach name $north_west {
    lappend west {*}[port_bits $block $name]
  }
  set east {}
  foreach name $north_east {
    lappend east {*}[port_bits $block $name]
  }
  set gap 1.0
  set span [row_span [pin_row $west 0 $north_step $die_uy 1]]
  pin_row $west [expr {$middle - $gap - $span}] $north_step $die_uy
  pin_row $east [expr {$middle + $gap}] $north_step $die_uy

}

# ============================================================================
# Record
# ============================================================================

set report [open $level_dir/reports/pin_places.rpt w]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $report [format "%-24s %-3s %10.3f %10.3f" [$bterm getName] \
        [[$box getTechLayer] getName] \
        [expr {double([$box xMin] + [$box xMax]) / 2 / $micron}] \
        [expr {double([$box yMin] + [$box yMax]) / 2 / $micron}]]
    }
  }
}
close $report

stage_report pins
write_db $::env(STAGE_OUT)
