# ----------------------------------------------------------------------------
# pdn.tcl  Power grid of the partition or the top
# ----------------------------------------------------------------------------

source flow/open.tcl

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $micron}]
set core_ly [expr {double([$core yMin]) / $micron}]

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre of the first track that lies midway between two reserved tracks
proc first_free_center {layer_name} {
  global block tech micron reserved_every
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  return [lindex $tracks [expr {$reserved_every / 2}]]
}

# Single-track straps across a box, VSS and VDD in turn every half pitch,
# each centred on a track midway between reserved tracks
proc draw_straps {layer_name width pitch box} {
  global block tech micron
  set layer [$tech findLayer $layer_name]
  set half  [expr {round($pitch * $micron / 2)}]
  set wide  [expr {round($width * $micron / 2)}]
  lassign $box x1 y1 x2 y2
  set center [first_free_center $layer_name]
  set nets [list VSS VDD]
  set turn 0
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set low $y1
    set high $y2
  } else {
    set low $x1
    set high $x2
  }
  while {$center - $wide < $low} {
    incr center $half
    incr turn
  }
  while {$center + $wide <= $high} {
    set net [$block findNet [lindex $nets [expr {$turn % 2}]]]
    set wire [lindex [$net getSWires] 0]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      odb::dbSBox_create $wire $layer $x1 [expr {$center - $wide}] $x2 [expr {$center + $wide}] STRIPE
    } else {
      odb::dbSBox_create $wire $layer [expr {$center - $wide}] $y1 [expr {$center + $wide}] $y2 STRIPE
    }
    incr center $half
    incr turn
  }
}

# Boxes of a supply net's straps on one layer
proc strap_boxes {net_name layer_name} {
  global block
  set boxes {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# One via at the centre of every crossing of two lists of boxes
proc crossing_vias {net_name via_name lower upper} {
  global block tech
  set via  [$tech findVia $via_name]
  set wire [lindex [[$block findNet $net_name] getSWires] 0]
  set count 0
  foreach a $lower {
    lassign $a ax1 ay1 ax2 ay2
    foreach b $upper {
      lassign $b bx1 by1 bx2 by2
      set x1 [expr {max($ax1, $bx1)}]
      set x2 [expr {min($ax2, $bx2)}]
      set y1 [expr {max($ay1, $by1)}]
      set y2 [expr {min($ay2, $by2)}]
      # Only full crossings: a strap that ends inside the other would leave
      # a notch beside the via pad.
      set full_x [expr {$x2 - $x1 == min($ax2 - $ax1, $bx2 - $bx1)}]
      set full_y [expr {$y2 - $y1 == min($ay2 - $ay1, $by2 - $by1)}]
      if {$x1 < $x2 && $y1 < $y2 && $full_x && $full_y} {
        odb::dbSBox_create $wire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
        incr count
      }
    }
  }
  return $count
}

# Supply pins on every strap of a layer, one piece for each via from the
# layer below. The top's drop analysis loads a block at the centre of each
# pin shape, so pieces centred on the vias place the partition's current
# where it enters the strap, and a whole strap as one pin would put it all
# at the middle of the partition.
proc strap_pins {layer_name via_name} {
  global block tech
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
    }
    set vias {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] && [$box getTechVia] ne "NULL" && [[$box getTechVia] getName] eq $via_name} {
          lassign [$box getViaXY] x y
          lappend vias [expr {$horizontal ? $x : $y}] [expr {$horizontal ? $y : $x}]
        }
      }
    }
    foreach box [strap_boxes $net_name $layer_name] {
      lassign $box x1 y1 x2 y2
      set low  [expr {$horizontal ? $x1 : $y1}]
      set high [expr {$horizontal ? $x2 : $y2}]
      set across [expr {$horizontal ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
      set along {}
      foreach {position line} $vias {
        if {$line == $across && $position > $low && $position < $high} {
          lappend along $position
        }
      }
      set cuts [list $low]
      set along [lsort -integer -unique $along]
      foreach first [lrange $along 0 end-1] second [lrange $along 1 end] {
        lappend cuts [expr {($first + $second) / 2}]
      }
      lappend cuts $high
      foreach start [lrange $cuts 0 end-1] end [lrange $cuts 1 end] {
        set pin [odb::dbBPin_create $bterm]
        if {$horizontal} {
          odb::dbBox_create $pin $layer $start $y1 $end $y2
        } else {
          odb::dbBox_create $pin $layer $x1 $start $x2 $end
        }
        $pin setPlacementStatus FIRM
      }
    }
  }
}

# Single-track straps have no via rule to the M5 straps below, so pdngen
# drops them as floating. The script draws them and their vias itself.
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

if {![info exists partition_master]} {

  # ==========================================================================
  # Partition grid
  # ==========================================================================

  # Rails on M1 and M2 and M5 straps across them
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
    -offset $m5_offset -spacing [expr {$m5_pitch / 2 - $m5_width}]
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  # SRAM supply pins run on M4 under the M5 straps. The core straps alone
  # cross the narrow counter SRAMs once or twice, and their current then
  # dropped over 3% through the few single cuts up to M6, so those SRAMs get
  # dense M5 straps of their own.
  define_pdn_grid -name sram_narrow -macro -cells $narrow_srams -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid sram_narrow -layer M5 -width $m5_width -pitch $sram_m5_pitch \
    -offset $sram_m5_offset -spacing [expr {$sram_m5_pitch / 2 - $m5_width}]
  add_pdn_connect -grid sram_narrow -layers {M4 M5}

  define_pdn_grid -name sram -macro -default -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid sram -layers {M4 M5}

  pdngen

  # The narrow SRAMs' straps end at the extent of their supply pins, short
  # of the M6 straps above and below. Each is drawn again over the whole
  # macro, so that it meets every M6 strap that crosses the macro.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $narrow_srams} {
      continue
    }
    set macro_box [$inst getBBox]
    set low  [$macro_box yMin]
    set high [$macro_box yMax]
    foreach net_name {VDD VSS} {
      foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
            continue
          }
          set x1 [$box xMin]
          set x2 [$box xMax]
          if {$x1 >= [$macro_box xMin] && $x2 <= [$macro_box xMax] && [$box yMin] >= $low
              && [$box yMax] <= $high && [$box yMax] - [$box yMin] < $high - $low} {
            odb::dbSBox_create $wire [$box getTechLayer] $x1 $low $x2 $high STRIPE
            odb::dbSBox_destroy $box
          }
        }
      }
    }
  }

  # M6 straps between the reserved tracks carry the pins for the top
  draw_straps M6 $m6_width $m6_pitch $core_box
  foreach net_name {VDD VSS} {
    crossing_vias $net_name VIA56 [strap_boxes $net_name M5] [strap_boxes $net_name M6]
  }
  strap_pins $supply_pins VIA56

} else {

  # ==========================================================================
  # Top grid
  # ==========================================================================

  # Rails of the top rows climb straight to single-track M7 straps, which
  # cross the partitions and land on their M6 pins. M8 and M9 carry the
  # supply over the whole die. M5 and M6 stay free for the top's signals.
  set m7_offset [expr {double([first_free_center M7]) / $micron - $m7_width / 2 - $core_lx}]
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
    -offset $m7_offset -spacing [expr {$m7_pitch / 2 - $m7_width}]
  add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M7}
  add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  pdngen

  # Every stack from a rail up to M7 blocks tracks of M3 to M6 at the rail.
  # Stacks at every strap took a third of the horizontal tracks on M4 and M6
  # in the strip above the partitions, where all the top's buses run. Each
  # rail therefore keeps the stacks of every n-th strap of its net, offset
  # from rail to rail, so that a column of straps blocks only 1/n of them. A
  # short rail in a channel keeps at least its middle stack. The rails of the
  # port band, which feed the controller port buffers, keep all of theirs.
  set band_top [expr {[$core yMin] + round($port_band * $micron)}]
  set rows_by_y [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax]]
    dict lappend rows_by_y [$box yMax] [list [$box xMin] [$box xMax]]
  }
  foreach net_name {VDD VSS} {
    set stacks [dict create]
    set pieces [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set low [[$via getBottomLayer] getName]
          if {$low ni {M2 M3 M4 M5 M6}} {
            continue
          }
          set center [$box getViaXY]
          if {$low eq "M2"} {
            dict set stacks $center 1
          }
        } elseif {[$box getWireShapeType] eq "DRCFILL"} {
          set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } else {
          continue
        }
        dict lappend pieces $center $box
      }
    }

    # Stacks by rail segment, west to east
    set columns [lsort -integer -unique [lmap center [dict keys $stacks] {lindex $center 0}]]
    set rails   [lsort -integer -unique [lmap center [dict keys $stacks] {lindex $center 1}]]
    set segments [dict create]
    foreach center [lsort -integer -index 0 [dict keys $stacks]] {
      lassign $center x y
      set segment ""
      foreach extent [dict get $rows_by_y $y] {
        if {$x >= [lindex $extent 0] && $x <= [lindex $extent 1]} {
          set segment [list $y {*}$extent]
          break
        }
      }
      dict lappend segments $segment $center
    }

    set removed 0
    dict for {segment centers} $segments {
      if {[lindex $segment 0] < $band_top} {
        continue
      }
      set kept {}
      foreach center $centers {
        lassign $center x y
        set column [lsearch -integer -sorted $columns $x]
        set rail   [lsearch -integer -sorted $rails $y]
        if {($column + $rail) % $rail_stagger == 0} {
          lappend kept $center
        }
      }
      if {$kept eq {}} {
        set kept [list [lindex $centers [expr {[llength $centers] / 2}]]]
      }
      foreach center $centers {
        if {$center in $kept} {
          continue
        }
        foreach box [dict get $pieces $center] {
          odb::dbSBox_destroy $box
        }
        incr removed
      }
    }
    puts "pdn: $net_name keeps [expr {[dict size $stacks] - $removed}] of [dict size $stacks] rail stacks"
  }

  # Partition pins are single-track M6 straps, which pdngen cannot join to
  # single-track M7 straps, so each crossing gets a via here.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      error "pdn: [$inst getName] is not in R0"
    }
    lassign [$inst getOrigin] origin_x origin_y
    foreach net_name {VDD VSS} {
      set pins {}
      foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq "M6"} {
            lappend pins [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                               [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
          }
        }
      }
      crossing_vias $net_name VIA67 $pins [strap_boxes $net_name M7]
    }
  }

}

stage_report pdn
write_db $::env(STAGE_OUT)
