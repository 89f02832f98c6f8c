# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan, rule and scan targets of one level
# ----------------------------------------------------------------------------

set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set platform  $::env(FLOW_HOME)/platforms/asap7

# ============================================================================
# Targets of the specification
# ============================================================================

set targets {
  scrb_subch {
    utilization 0.52  utilization_tolerance 1.0  square 0.1
    signal_top M6  clock_trunk {M5 M6}  reserved_layer M6  reserved_every 4
    pad_min_pins 5  pad_sites 1  scan_chains 8  slvt_share 0.28
  }
  scrb_top {
    outline_ratio 5.0  outline_tolerance 0.5  channel_max 12.0  partitions 6  port_band 5.4
    signal_top M7  clock_trunk {M6 M7}  reserved_layer M7  reserved_every 4
    pad_min_pins 5  pad_sites 1  scan_chains 4  slvt_share 0.28
  }
}
set target [dict get $targets $level]

# ============================================================================
# Design and settings
# ============================================================================

source $::env(SETTINGS)
set_thread_count 1

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
read_db $::env(STAGE_IN)

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]

set misses 0
proc miss {text} {
  global misses
  puts "MISS  $text"
  incr misses
}
proc pass {text} {
  puts "ok    $text"
}
proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

# An unplaced checkpoint is judged for its starting utilization, a placed
# one for its chains and padding.
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {PLACED LOCKED}
      && [[$inst getMaster] getType] eq "CORE"} {
    set placed 1
    break
  }
}

# ============================================================================
# Settings
# ============================================================================

if {[dict exists $target utilization]} {
  if {abs($utilization - [dict get $target utilization]) > 1e-6} {
    miss "settings: utilization $utilization, the specification gives [dict get $target utilization]"
  } else {
    pass "settings: utilization $utilization"
  }
}
foreach {name setting} {reserved_layer reserved_layer reserved_every reserved_every
                        pad_min_pins pad_min_pins pad_sites pad_sites} {
  if {[set $setting] ne [dict get $target $name]} {
    miss "settings: $setting is [set $setting], the specification gives [dict get $target $name]"
  } else {
    pass "settings: $setting [set $setting]"
  }
}
if {$clock_trunk ne [dict get $target clock_trunk]} {
  miss "settings: clock trunk on $clock_trunk, allowed [dict get $target clock_trunk]"
} else {
  pass "settings: clock trunk on $clock_trunk"
}
set top_layer [lindex [split $signal_layers -] 1]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set limit_level [[$tech findLayer [dict get $target signal_top]] getRoutingLevel]
if {$top_level > $limit_level} {
  miss "settings: signal routing up to $top_layer, above [dict get $target signal_top]"
} else {
  pass "settings: signal routing $signal_layers"
}
foreach layer_name $clock_trunk {
  if {[[$tech findLayer $layer_name] getRoutingLevel] > $limit_level} {
    miss "settings: clock trunk layer $layer_name above [dict get $target signal_top]"
  }
}

# ============================================================================
# Outline
# ============================================================================

set die_width  [um [$die dx]]
set die_height [um [$die dy]]

if {[dict exists $target square]} {
  set ratio [expr {$die_height / $die_width}]
  if {abs($ratio - 1.0) > [dict get $target square]} {
    miss [format "outline: %.1f by %.1f um is not close to square" $die_width $die_height]
  } else {
    pass [format "outline: %.1f by %.1f um" $die_width $die_height]
  }
} else {
  set ratio [expr {$die_width / $die_height}]
  if {abs($ratio - [dict get $target outline_ratio]) > [dict get $target outline_tolerance]} {
    miss [format "outline: %.1f by %.1f um is %.2f:1" $die_width $die_height $ratio]
  } else {
    pass [format "outline: %.1f by %.1f um, %.2f:1" $die_width $die_height $ratio]
  }
}

# ============================================================================
# Starting utilization
# ============================================================================

if {!$placed && [dict exists $target utilization]} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }

  # The spare stage adds its clusters after global placement, so their area
  # is counted here from the cluster count and contents of the settings.
  set spare_area 0.0
  set spare_text "no spare cells in the settings"
  if {[info exists spare_clusters]} {
    set cluster_area 0.0
    foreach {name count} [concat $spare_gates [list $spare_flop 1 $spare_tie 1]] {
      set master [[ord::get_db] findMaster $name]
      set cluster_area [expr {$cluster_area + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set spare_area [expr {$spare_clusters * $cluster_area}]
    set spare_text [format "%.2f point of it from the %d spare clusters of the settings" \
      [expr {100.0 * $spare_area / ([um [$core dx]] * [um [$core dy]])}] $spare_clusters]
  }

  set start [expr {100.0 * ($area + $spare_area) / ([um [$core dx]] * [um [$core dy]])}]
  set goal  [expr {100.0 * [dict get $target utilization]}]
  if {abs($start - $goal) > [dict get $target utilization_tolerance]} {
    miss [format "utilization: %.1f%% at the start, target %.0f%%, %s" $start $goal $spare_text]
  } else {
    pass [format "utilization: %.1f%% at the start, %s" $start $spare_text]
  }
}

# ============================================================================
# Macros
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [$tech getManufacturingGrid]
set core_center_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  lassign [$inst getOrigin] x y
  set orient [$inst getOrient]
  set master [$inst getMaster]

  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro $name: status [$inst getPlacementStatus]"
  }
  if {$x % $grid || $y % $grid} {
    miss "macro $name: origin off the manufacturing grid"
  }
  set symmetric_x [$master getSymmetryX]
  set symmetric_y [$master getSymmetryY]
  set legal [expr {$orient eq "R0"
                   || ($orient eq "MY" && $symmetric_y) || ($orient eq "MX" && $symmetric_x)
                   || ($orient eq "R180" && $symmetric_x && $symmetric_y)}]
  if {!$legal} {
    miss "macro $name: orientation $orient not allowed by its LEF"
  }
  set outer [expr {[info exists partition_master] ? $die : $core}]
  if {[$box xMin] < [$outer xMin] || [$box yMin] < [$outer yMin]
      || [$box xMax] > [$outer xMax] || [$box yMax] > [$outer yMax]} {
    miss "macro $name: outside the [expr {[info exists partition_master] ? {die} : {core}}]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      miss "macro $name: overlaps [$other getName]"
    }
  }

  # SRAM pins face the datapath: the pin side is nearer the core centre
  if {![info exists partition_master]} {
    set pin_x {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set pin_box [$iterm getBBox]
        lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      }
    }
    set pin_x [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
    set body_x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {abs($pin_x - $core_center_x) >= abs($body_x - $core_center_x)} {
      miss "macro $name: pins face away from the datapath ($orient)"
    } else {
      pass "macro $name: $orient, pins toward the datapath"
    }
    set flush [expr {[$box xMin] - [$core xMin] < $grid * 54 || [$core xMax] - [$box xMax] < $grid * 54}]
    if {!$flush} {
      miss "macro $name: not flush with a side edge of the core"
    }
  }
}

# Channels between partitions and the port band below them
if {[info exists partition_master]} {
  set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  if {[llength $sorted] != [dict get $target partitions]} {
    miss "partitions: [llength $sorted] placed, [dict get $target partitions] planned"
  }
  set previous ""
  foreach inst $sorted {
    set band [um [expr {[[$inst getBBox] yMin] - [$die yMin]}]]
    if {abs($band - [dict get $target port_band]) > 1e-6} {
      miss [format "partition %s: %.3f um above the south edge, not on the port band" [$inst getName] $band]
    } else {
      pass [format "partition %s: on the port band, %.3f um above the south edge" [$inst getName] $band]
    }
    if {$previous ne ""} {
      set channel [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
      if {$channel > [dict get $target channel_max]} {
        miss [format "channel %s to %s: %.2f um" [$previous getName] [$inst getName] $channel]
      } else {
        pass [format "channel %s to %s: %.2f um" [$previous getName] [$inst getName] $channel]
      }
    }
    set previous $inst
  }
}

# ============================================================================
# Reserved tracks
# ============================================================================

set layer [$tech findLayer $reserved_layer]
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set track_grid [$block findTrackGrid $layer]
set tracks [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}]
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index $reserved_every} {
  lappend reserved [lindex $tracks $index]
}

set covered 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer} {
    continue
  }
  set middle [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  set spans [expr {$horizontal ? [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]
                               : [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]}]
  if {$middle in $reserved && $spans} {
    incr covered
  }
}
if {$covered < [llength $reserved]} {
  miss "reserved tracks: [expr {[llength $reserved] - $covered}] of [llength $reserved] on $reserved_layer unblocked"
} else {
  pass "reserved tracks: one in $reserved_every tracks of $reserved_layer blocked ($covered)"
}

# No supply shape of this level lies on a reserved track
set half [expr {[$layer getWidth] / 2}]
set intrusions 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      set low  [expr {$horizontal ? [$box yMin] : [$box xMin]}]
      set high [expr {$horizontal ? [$box yMax] : [$box xMax]}]
      foreach center $reserved {
        if {$low < $center + $half && $high > $center - $half} {
          incr intrusions
        }
      }
    }
  }
}
if {$intrusions} {
  miss "reserved tracks: $intrusions supply shapes on reserved $reserved_layer tracks"
} else {
  pass "reserved tracks: no supply shape on them"
}

# ============================================================================
# Pins
# ============================================================================

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return ""
}
proc on_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set wrong_side 0
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getBPins] eq {}} {
    incr unplaced
    continue
  }
  set name [$bterm getName]
  set controller [expr {[info exists partition_master] ? [string match mc* $name]
                        : [regexp {^(rd|rsp|wb|snp|pat)_} $name]}]
  set side [on_edge $bterm]
  if {($controller && $side ne "south") || (!$controller && $side ne "north")} {
    miss "pin $name: on the $side edge"
    incr wrong_side
  }
}
if {$unplaced} {
  miss "pins: $unplaced ports without a pin"
}
if {!$wrong_side} {
  pass "pins: controller ports south, all others north"
}

set clock_pin [$block findBTerm clk]
set clock_x [um [lindex [pin_center $clock_pin] 0]]
set middle_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]
if {abs($clock_x - $middle_x) > 0.5} {
  miss [format "pin clk: %.2f um from the middle of the north edge" [expr {$clock_x - $middle_x}]]
} else {
  pass "pin clk: at the middle of the north edge"
}

if {![info exists partition_master]} {
  # South pins in the controller's order, layers alternating
  set order [open $south_order]
  set previous_x -1
  set previous_layer ""
  set faults 0
  while {[gets $order line] >= 0} {
    set name [string trim $line]
    if {$name eq "" || [string match #* $name]} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      miss "pin order: no port $name"
      incr faults
      continue
    }
    set x [lindex [pin_center $bterm] 0]
    set layer_name [pin_layer $bterm]
    if {$x <= $previous_x || $layer_name eq $previous_layer || $layer_name ni $pin_layers} {
      incr faults
    }
    set previous_x $x
    set previous_layer $layer_name
  }
  close $order
  if {$faults} {
    miss "pin order: $faults south pins out of order or off the alternating layers"
  } else {
    pass "pin order: south pins west to east as listed, on [join $pin_layers { and }]"
  }
} else {
  # Each mcN_ pin straight below its partition pin, on the same layer
  set faults 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^mc([0-9]+)_(.+)$} [$bterm getName] -> index pin_name]} {
      continue
    }
    set iterm [[$block findInst [format $partition_name $index]] findITerm $pin_name]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x != [lindex [pin_center $bterm] 0]} {
      incr faults
    }
  }
  if {$faults} {
    miss "pins: $faults controller pins not below their partition pins"
  } else {
    pass "pins: every controller pin below its partition pin"
  }
}

# ============================================================================
# Placed design
# ============================================================================

if {$placed} {

  # Scan chains from scan_in[i] to scan_out[i], through buffers at the ports
  # and the gate that holds each scan output low outside shift
  set twins [dict values $scan_flops]
  proc buffer_output {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set gate [expr {$master eq $::scan_out_gate && [[$iterm getMTerm] getName] eq "A"}]
    if {![$iterm isInputSignal] || !([string match -nocase *BUF* $master] || $gate)} {
      return ""
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
    return ""
  }
  proc through_buffers {net} {
    while {[llength [$net getITerms]] == 1} {
      set next [buffer_output [lindex [$net getITerms] 0]]
      if {$next eq ""} {
        break
      }
      set net $next
    }
    return $net
  }
  proc driven_port {net} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      set next [buffer_output $iterm]
      if {$next ne ""} {
        set port [driven_port $next]
        if {$port ne ""} {
          return $port
        }
      }
    }
    return ""
  }

  set in_chain 0
  set chain_faults 0
  set chains_found 0
  for {set chain $scan_first} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    incr chains_found
    set net [through_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    set last ""
    set seen [dict create]
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [[[$iterm getInst] getMaster] getName] in $twins} {
          set next [$iterm getInst]
        }
      }
      if {$next eq "" || [dict exists $seen $next]} {
        break
      }
      dict set seen $next 1
      incr length
      set last $next
      set net [[$next findITerm QN] getNet]
    }
    incr in_chain $length
    set port [driven_port $net]
    if {$port ne "scan_out\[$chain\]"} {
      miss "chain $chain: $length flops, ends at '$port' instead of scan_out\[$chain\]"
      incr chain_faults
    } elseif {$last ne "" && [string match $sync_first_stage [$last getName]]} {
      miss "chain $chain: ends on the synchronizer stage [$last getName]"
      incr chain_faults
    } else {
      pass "chain $chain: $length flops, scan_in\[$chain\] to scan_out\[$chain\]"
    }
  }
  if {$chains_found != [dict get $target scan_chains]} {
    miss "chains: $chains_found found, the specification gives [dict get $target scan_chains]"
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $twins} {
      incr flops
    }
  }
  if {$in_chain != $flops} {
    miss "chains: $in_chain of $flops scan flops stitched"
  } else {
    pass "chains: all $flops scan flops stitched"
  }

  # One free site each side of every pin-dense cell
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set tight 0
  set padded 0
  dict for {row cells} $by_row {
    set cells [lsort -integer -index 0 $cells]
    for {set index 0} {$index < [llength $cells]} {incr index} {
      lassign [lindex $cells $index] x1 x2 inst
      set pins 0
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr pins
        }
      }
      if {$pins < $pad_min_pins} {
        continue
      }
      incr padded
      set left  [expr {$index > 0 ? $x1 - [lindex $cells [expr {$index - 1}] 1] : 1 << 30}]
      set right [expr {$index < [llength $cells] - 1 ? [lindex $cells [expr {$index + 1}] 0] - $x2 : 1 << 30}]
      if {$left < $pad_sites * $site_width || $right < $pad_sites * $site_width} {
        incr tight
      }
    }
  }
  if {$tight} {
    miss "padding: $tight of $padded pin-dense cells closer than $pad_sites site to a neighbour"
  } else {
    pass "padding: all $padded pin-dense cells keep $pad_sites site each side"
  }

  # Share of SLVT cells
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr cells
      if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
      }
    }
  }
  set share [expr {double($slvt) / $cells}]
  if {$share > [dict get $target slvt_share]} {
    miss [format "SLVT: %.1f%% of cells" [expr {100 * $share}]]
  } else {
    pass [format "SLVT: %.1f%% of cells" [expr {100 * $share}]]
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {$misses} {
  puts "check_floorplan: $level: $misses misses"
  exit 1
}
puts "check_floorplan: $level: all targets met"
exit 0
