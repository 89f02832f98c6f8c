# ----------------------------------------------------------------------------
# check_rules.tcl  Manufacturability rules report of one level
# ----------------------------------------------------------------------------

source flow/open.tcl

# ============================================================================
# Rules of the specification
# ============================================================================

set targets {
  scrb_subch { trunk_layers {M5 M6}  reserved_layer M6  reserved_every 4  pad_min_pins 5  pad_sites 1 }
  scrb_top   { trunk_layers {M6 M7}  reserved_layer M7  reserved_every 4  pad_min_pins 5  pad_sites 1 }
}
set target [dict get $targets $level]

# A trunk reaches each buffer pin on M1 through a via stack and short jogs.
# A segment off the trunk layers counts as such pin access up to this length.
set access_um 2.0

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

set report [open $::env(RULES_REPORT) w]
set misses 0
proc result {ok text} {
  global misses report
  set line [format "%-6s%s" [expr {$ok ? "ok" : "MISS"}] $text]
  puts $line
  puts $report $line
  if {!$ok} {
    incr misses
  }
}
proc um {value} {
  global micron
  return [format %.2f [expr {double($value) / $micron}]]
}

puts $report "Manufacturability rules of $level, [file tail $::env(STAGE_IN)]"
puts $report ""

# ============================================================================
# Routing state
# ============================================================================

# A port placed on the partition pin below it joins that pin by abutment
# and needs no wire.
proc touches {first second} {
  expr {[$first xMin] <= [$second xMax] && [$first xMax] >= [$second xMin]
        && [$first yMin] <= [$second yMax] && [$first yMax] >= [$second yMin]}
}
proc abutted {net} {
  set bterms [$net getBTerms]
  set iterms [$net getITerms]
  if {[llength $bterms] != 1 || [llength $iterms] != 1} {
    return 0
  }
  set iterm [lindex $iterms 0]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    return 0
  }
  return [touches [[lindex $bterms 0] getBBox] [$iterm getBBox]]
}

set routed 0
set unrouted 0
set abutments 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  } elseif {[abutted $net]} {
    incr abutments
  } else {
    incr unrouted
  }
}
set is_routed [expr {$routed > 0}]

# ============================================================================
# Clock trunk layers
# ============================================================================

# The clock network runs from each clock source through buffers, inverters,
# multiplexers and the clock pins of clock gates. A clock net is a trunk net
# when one of its loads carries the clock on, and at the top a partition's
# clock pin counts as such a load. Leaf nets feed only registers and SRAMs.
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set bterm [$block findBTerm $name]
    set iterm [expr {$bterm eq "NULL" ? [$block findITerm $name] : "NULL"}]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    } elseif {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}

set clock_nets [dict create]
set trunk_nets {}
while {$queue ne {}} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  set trunk 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[info exists partition_master] && [$master getName] eq $partition_master} {
        set trunk 1
      }
      continue
    }
    set has_clock_pin [expr {[$inst findITerm CLK] ne "NULL"}]
    set gate [string match ICG* [$master getName]]
    if {($gate && $pin_name ne "CLK") || (!$gate && $has_clock_pin)} {
      continue
    }
    set trunk 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  if {$trunk} {
    lappend trunk_nets $net
  }
}

set allowed [dict get $target trunk_layers]
set trunk_length 0
set off_length 0
set off_segments 0
set off_nets {}
set unrouted_trunks 0
set trunk_rows {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted_trunks
    continue
  }
  set by_layer [dict create]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set length [$shape getLength]
    incr trunk_length $length
    dict incr by_layer [[$shape getTechLayer] getName] $length
    if {[[$shape getTechLayer] getName] ni $allowed} {
      incr off_length $length
      if {$length > $access_um * $micron} {
        incr off_segments
        if {[llength $off_nets] < 5 && [$net getName] ni $off_nets} {
          lappend off_nets [$net getName]
        }
      }
    }
  }
  lappend trunk_rows [list [$net getName] $by_layer]
}

puts $report [format "%-40s %s" "Clock trunk net" "Wire by layer (um)"]
foreach row $trunk_rows {
  lassign $row name by_layer
  puts $report [format "%-40s %s" $name [join [lmap layer_name [lsort -dictionary [dict keys $by_layer]] {format "%s %s" $layer_name [um [dict get $by_layer $layer_name]]}] ", "]]
}
puts $report ""

set trunk_text "[llength $trunk_nets] clock trunk nets"
if {!$is_routed || $unrouted_trunks == [llength $trunk_nets]} {
  result 0 "clock trunks: not routed ($trunk_text)"
} elseif {$off_segments || $unrouted_trunks} {
  if {$off_segments} {
    result 0 "clock trunks: $off_segments segments over $access_um um off [join $allowed /] (nets [join $off_nets { }])"
  }
  if {$unrouted_trunks} {
    result 0 "clock trunks: $unrouted_trunks of $trunk_text not routed"
  }
} else {
  set share [expr {$trunk_length ? 100.0 * ($trunk_length - $off_length) / $trunk_length : 100.0}]
  result 1 [format "clock trunks: %s, %s um, %.1f%% on %s, the rest pin access" \
    $trunk_text [um $trunk_length] $share [join $allowed /]]
}

# ============================================================================
# Padding of pin-dense cells
# ============================================================================

# Fill and decaps may stand in the padding sites. Every other cell, taps and
# macros included, must keep its distance.
set pad_min_pins [dict get $target pad_min_pins]
set pad_sites    [dict get $target pad_sites]
set site_width   [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height   [[[lindex [$block getRows] 0] getSite] getHeight]

set dense_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $dense_masters $name]} {
    continue
  }
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr pins
    }
  }
  dict set dense_masters $name [expr {[$master getType] eq "CORE" && $pins >= $pad_min_pins}]
}

# Each cell joins every row that it overlaps, so macros count as neighbours.
set row_ys [lsort -integer -unique [lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
set by_row [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set dense [dict get $dense_masters [$master getName]]
  set index [expr {max([lsearch -integer -sorted -bisect $row_ys [$box yMin]], 0)}]
  for {} {$index < [llength $row_ys]} {incr index} {
    set y [lindex $row_ys $index]
    if {$y >= [$box yMax]} {
      break
    }
    if {$y + $row_height > [$box yMin]} {
      dict lappend by_row $y [list [$box xMin] [$box xMax] $dense [$inst getName]]
    }
  }
}

set dense_cells 0
set dense_spares 0
set tight {}
dict for {row cells} $by_row {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] left right dense name
    if {!$dense} {
      continue
    }
    incr dense_cells
    if {[string match spare_* $name]} {
      incr dense_spares
    }
    set gap_left  [expr {$index > 0 ? $left - [lindex $cells $index-1 1] : 1 << 30}]
    set gap_right [expr {$index < $count - 1 ? [lindex $cells $index+1 0] - $right : 1 << 30}]
    if {$gap_left < $pad_sites * $site_width || $gap_right < $pad_sites * $site_width} {
      lappend tight $name
    }
  }
}
if {$dense_cells == 0} {
  result 0 "padding: no cell with $pad_min_pins or more signal pins found"
} elseif {[llength $tight]} {
  result 0 "padding: [llength $tight] of $dense_cells pin-dense cells closer than $pad_sites site to a neighbour ([join [lrange $tight 0 4] { }])"
} else {
  result 1 "padding: all $dense_cells cells with $pad_min_pins or more signal pins keep $pad_sites site each side ($dense_spares of them spare cells)"
}

# ============================================================================
# Reserved tracks
# ============================================================================

set layer_name [dict get $target reserved_layer]
set every      [dict get $target reserved_every]
set layer      [$tech findLayer $layer_name]
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set grid       [$block findTrackGrid $layer]
set tracks     [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
set half       [expr {[$layer getWidth] / 2}]
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index $every} {
  lappend reserved [lindex $tracks $index]
}

# Number of reserved tracks that a shape's span across them touches
proc on_reserved {low high} {
  global reserved half
  set first [lsearch -integer -sorted -bisect $reserved [expr {$low - $half}]]
  set hits 0
  for {set index [expr {max($first, 0)}]} {$index < [llength $reserved]} {incr index} {
    set center [lindex $reserved $index]
    if {$center - $half >= $high} {
      break
    }
    if {$low < $center + $half && $high > $center - $half} {
      incr hits
    }
  }
  return $hits
}
proc across {box} {
  global horizontal
  return [expr {$horizontal ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
}

# Routed wires of signal and clock nets
set wire_hits 0
set wire_nets {}
set layer_shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape getTechLayer] ne $layer} {
      continue
    }
    incr layer_shapes
    if {[on_reserved {*}[across $shape]]} {
      incr wire_hits
      if {[llength $wire_nets] < 5 && [$net getName] ni $wire_nets} {
        lappend wire_nets [$net getName]
      }
    }
  }
}

# Supply straps of this level
set strap_hits 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [on_reserved {*}[across $box]]} {
        incr strap_hits
      }
    }
  }
}

# Pin shapes of cells, macros and ports on the reserved layer
set pin_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $pin_masters [$master getName]]} {
    continue
  }
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  dict set pin_masters [$master getName] $boxes
}
set pin_hits 0
set pin_cells {}
foreach inst [$block getInsts] {
  set boxes [dict get $pin_masters [[$inst getMaster] getName]]
  if {$boxes eq {}} {
    continue
  }
  set transform [$inst getTransform]
  foreach corners $boxes {
    set rect [odb::Rect]
    $rect init {*}$corners
    $transform apply $rect
    if {[on_reserved {*}[expr {$horizontal ? [list [$rect yMin] [$rect yMax]] : [list [$rect xMin] [$rect xMax]]}]]} {
      incr pin_hits
      if {[llength $pin_cells] < 5 && [$inst getName] ni $pin_cells} {
        lappend pin_cells [$inst getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer && [on_reserved {*}[across $box]]} {
        incr pin_hits
        lappend pin_cells [$bterm getName]
      }
    }
  }
}

set track_text "[llength $reserved] reserved tracks, one in $every of $layer_name"
if {[llength $reserved] == 0} {
  result 0 "reserved tracks: no track grid on $layer_name"
} elseif {$pin_hits} {
  result 0 "reserved tracks: $pin_hits pin shapes on $track_text ([join [lrange $pin_cells 0 4] { }])"
} else {
  result 1 "reserved tracks: no cell or port pin shape on $track_text"
}
if {$strap_hits} {
  result 0 "reserved tracks: $strap_hits supply shapes on $track_text"
}
if {!$is_routed} {
  result 0 "reserved tracks: not routed ($unrouted signal nets without wires)"
} elseif {$wire_hits} {
  result 0 "reserved tracks: $wire_hits wire shapes on $track_text (nets [join $wire_nets { }])"
} else {
  result 1 "reserved tracks: no routing on $track_text ($layer_shapes wire shapes on $layer_name)"
}
if {$is_routed && $unrouted} {
  result 0 "routing: $unrouted of [expr {$routed + $unrouted}] signal nets without wires"
}
if {$abutments} {
  puts $report "$abutments ports join their partition pins by abutment, without wire"
}

# ============================================================================
# Verdict
# ============================================================================

close $report
if {$misses} {
  puts "check_rules: $level: $misses misses"
  exit 1
}
puts "check_rules: $level: all rules met"
exit 0
