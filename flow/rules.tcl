# ----------------------------------------------------------------------------
# rules.tcl  Manufacturability rules over the stock kit
# ----------------------------------------------------------------------------

# Run as a stage it writes the reserved tracks into the checkpoint. Placement
# stages source it again, because padding is a setting of the session.

set rules_stage [expr {![info exists level]}]
if {$rules_stage} {
  source flow/open.tcl
}

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

# ============================================================================
# Padding of pin-dense cells
# ============================================================================

# One free site each side of every cell with five or more signal pins, clock
# pins counted and supplies not. Scan flops qualify, plain flops do not.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= $pad_min_pins} {
      lappend padded_masters [$master getName]
    }
  }
}
set_placement_padding -masters $padded_masters -left $pad_sites -right $pad_sites

# Clock gates get room of their own where a level asks for it. Left
# together, the top's gates and the root buffers of their trees packed the
# middle of the strip, whose M4 and M6 then overflowed.
if {$gate_pad_sites > 0} {
  set gate_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match ICG* [$master getName]]} {
        lappend gate_masters $master
      }
    }
  }
  set_placement_padding -masters $gate_masters -left $gate_pad_sites -right $gate_pad_sites
}

# ============================================================================
# Routing layers
# ============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Reserved tracks
# ============================================================================

# A blockage one track wide lies on every fourth track of the reserved layer
# across the whole die, with the first on the layer's first track.
set layer  [$tech findLayer $reserved_layer]
set die    [$block getDieArea]
set grid   [$block findTrackGrid $layer]
set half   [expr {[$layer getWidth] / 2}]

set existing 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} {
    incr existing
  }
}

if {$existing == 0} {
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  for {set index 0} {$index < [llength $tracks]} {incr index $reserved_every} {
    set center [lindex $tracks $index]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      odb::dbObstruction_create $block $layer \
        [$die xMin] [expr {$center - $half}] [$die xMax] [expr {$center + $half}]
    } else {
      odb::dbObstruction_create $block $layer \
        [expr {$center - $half}] [$die yMin] [expr {$center + $half}] [$die yMax]
    }
  }
}

# ============================================================================
# Stage
# ============================================================================

if {$rules_stage} {
  set report [open $level_dir/reports/rule_settings.rpt w]
  puts $report [format "%-22s %d" padded_masters [llength $padded_masters]]
  puts $report [format "%-22s %s" signal_layers $signal_layers]
  puts $report [format "%-22s %s" clock_trunk $clock_trunk]
  puts $report [format "%-22s %s" reserved_layer $reserved_layer]
  puts $report [format "%-22s %d" reserved_tracks [llength [$block getObstructions]]]
  close $report
  stage_report rules
  write_db $::env(STAGE_OUT)
}
