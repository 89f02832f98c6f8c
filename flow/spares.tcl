# ----------------------------------------------------------------------------
# spares.tcl  Spare cell clusters placed among the registers
# ----------------------------------------------------------------------------

source flow/open.tcl
source flow/spare_list.tcl

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

# ============================================================================
# Registers
# ============================================================================

set points {}
set scan_flop_list {}
set twins [dict values $scan_flops]
foreach inst [$block getInsts] {
  if {[level_register $inst]} {
    lappend points [center $inst]
  }
  if {[[$inst getMaster] getName] in $twins} {
    lappend scan_flop_list $inst
  }
}
if {$points eq {}} {
  error "spares: no placed registers"
}

# ============================================================================
# Cluster places
# ============================================================================

# Index of the nearest centre and the squared distance to it
proc nearest {x y centers} {
  set best 0
  set best_square Inf
  set index 0
  foreach center $centers {
    lassign $center center_x center_y
    set square [expr {($x - $center_x) ** 2 + ($y - $center_y) ** 2}]
    if {$square < $best_square} {
      set best $index
      set best_square $square
    }
    incr index
  }
  return [list $best $best_square]
}

# Lloyd's rounds from the given centres until no register changes cluster
proc settle {points centers} {
  set assigned {}
  for {set round 0} {$round < 100} {incr round} {
    set sums [lrepeat [llength $centers] {0.0 0.0 0}]
    set now {}
    foreach point $points {
      lassign $point x y
      set index [lindex [nearest $x $y $centers] 0]
      lappend now $index
      lassign [lindex $sums $index] sum_x sum_y count
      lset sums $index [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
    }
    set moved {}
    foreach sum $sums center $centers {
      lassign $sum sum_x sum_y count
      if {$count} {
        lappend moved [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      } else {
        lappend moved $center
      }
    }
    set centers $moved
    if {$now eq $assigned} {
      break
    }
    set assigned $now
  }
  return $centers
}

# The register farthest from every centre, as {x y distance}
proc farthest {points centers} {
  set worst {0 0 -1}
  foreach point $points {
    lassign $point x y
    set distance [expr {sqrt([lindex [nearest $x $y $centers] 1])}]
    if {$distance > [lindex $worst 2]} {
      set worst [list $x $y $distance]
    }
  }
  return $worst
}

# The first centre is the register nearest the registers' mean, and each
# further one the register farthest from those chosen.
set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
set centers [list [lindex $points [lindex [nearest $mean_x $mean_y $points] 0]]]
while {[llength $centers] < $spare_clusters} {
  lappend centers [lrange [farthest $points $centers] 0 1]
}
set centers [settle $points $centers]

# ============================================================================
# Cluster contents
# ============================================================================

set cluster_masters {}
foreach {name count} $spare_gates {
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_masters [list gate $name]
  }
}
lappend cluster_masters [list flop $spare_flop] [list tie $spare_tie]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc signal_pins {master} {
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr pins
    }
  }
  return $pins
}

# Width of each cell with the padding that the rules give it
set cluster_widths {}
foreach item $cluster_masters {
  set master [$db findMaster [lindex $item 1]]
  if {$master eq "NULL"} {
    error "spares: no cell [lindex $item 1] in the kit"
  }
  set pad [expr {[signal_pins $master] >= $pad_min_pins ? 2 * $pad_sites * $site_width : 0}]
  lappend cluster_widths [expr {[$master getWidth] + $pad}]
}
set cluster_width [tcl::mathop::+ {*}$cluster_widths]
set cluster_area  [expr {double($cluster_width) * $row_height}]

# The cells stand in a block of about square rows, widest cells first, each
# into the line with the least width so far. Each entry is
# {kind master line offset width}, offsets from the line's west end.
set block_lines [expr {max(1, round(sqrt(double($cluster_width) / $row_height)))}]
set line_widths [lrepeat $block_lines 0]
set block_cells {}
foreach entry [lsort -integer -decreasing -index 1 [lmap item $cluster_masters width $cluster_widths {list $item $width}]] {
  lassign $entry item width
  set line 0
  for {set other 1} {$other < $block_lines} {incr other} {
    if {[lindex $line_widths $other] < [lindex $line_widths $line]} {
      set line $other
    }
  }
  lappend block_cells [list {*}$item $line [lindex $line_widths $line] $width]
  lset line_widths $line [expr {[lindex $line_widths $line] + $width}]
}

# ============================================================================
# Free places
# ============================================================================

# Room in windows of the settings' size: the row area that a window holds,
# less the cells that global placement put there. Rows are cut around the
# macros and their halos, so those hold no room.
set window  [expr {round($spare_window * $micron)}]
set core    [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $window))}]
set lines   [expr {int(ceil(double([$core dy]) / $window))}]
set room [lrepeat [expr {$columns * $lines}] 0.0]
set cell_area [lrepeat [expr {$columns * $lines}] 0.0]
set window_rows [dict create]

foreach row [$block getRows] {
  set box [$row getBBox]
  set line [expr {([$box yMin] - [$core yMin]) / $window}]
  if {$line < 0 || $line >= $lines} {
    continue
  }
  dict lappend window_rows $line $row
  for {set column 0} {$column < $columns} {incr column} {
    set left  [expr {[$core xMin] + $column * $window}]
    set overlap [expr {min($left + $window, [$box xMax]) - max($left, [$box xMin])}]
    if {$overlap > 0} {
      set index [expr {$line * $columns + $column}]
      lset room $index [expr {[lindex $room $index] + double($overlap) * [$box dy]}]
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $window}]
  set line   [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $window}]
  if {$column >= 0 && $line >= 0 && $column < $columns && $line < $lines} {
    set index [expr {$line * $columns + $column}]
    lset cell_area $index [expr {[lindex $cell_area $index] + double([$box dx]) * [$box dy]}]
  }
}

# Rows of one window for the block's lines, each the row nearest the aimed
# height whose part inside the window holds the line, with the line's west
# end in it. {} where the window has no such rows.
proc block_rows {index x y} {
  global columns window core window_rows block_lines line_widths row_height site_width
  set left   [expr {[$core xMin] + ($index % $columns) * $window}]
  set right  [expr {$left + $window}]
  set bottom [expr {[$core yMin] + ($index / $columns) * $window}]
  set placed {}
  set taken {}
  for {set line 0} {$line < $block_lines} {incr line} {
    set width [lindex $line_widths $line]
    set aim_y [expr {$y + ($line - $block_lines / 2.0) * $row_height}]
    set best ""
    set candidates {}
    if {[dict exists $window_rows [expr {$index / $columns}]]} {
      set candidates [dict get $window_rows [expr {$index / $columns}]]
    }
    foreach row $candidates {
      set box [$row getBBox]
      set low  [expr {max($left, [$box xMin])}]
      set high [expr {min($right, [$box xMax])}]
      if {$high - $low < $width || $row in $taken} {
        continue
      }
      if {$best eq "" || abs([$box yMin] - $aim_y) < abs([[[lindex $best 0] getBBox] yMin] - $aim_y)} {
        set best [list $row $low $high]
      }
    }
    if {$best eq ""} {
      return {}
    }
    lassign $best row low high
    lappend taken $row
    set origin_x [lindex [$row getOrigin] 0]
    set start [expr {min(max($x - $width / 2, $low), $high - $width)}]
    set start [expr {$origin_x + (($start - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    if {$start + $width > $high} {
      return {}
    }
    lappend placed [list $row $start]
  }
  return $placed
}

# The plan of one cluster near a centre: the nearest window whose cells,
# with the cluster added, stay within the placement density and whose rows
# hold the block. Gives {window rows}, rows as block_rows gives them.
proc plan_cluster {x y used} {
  global columns lines window core room cluster_area place_density micron
  set candidates {}
  for {set index 0} {$index < $columns * $lines} {incr index} {
    if {[lindex $used $index] + $cluster_area > $place_density * [lindex $room $index]} {
      continue
    }
    set left   [expr {[$core xMin] + ($index % $columns) * $window}]
    set bottom [expr {[$core yMin] + ($index / $columns) * $window}]
    set dx [expr {max(0, $left - $x, $x - $left - $window)}]
    set dy [expr {max(0, $bottom - $y, $y - $bottom - $window)}]
    lappend candidates [list $index [expr {hypot($dx, $dy)}]]
  }
  foreach candidate [lsort -real -index 1 $candidates] {
    set index [lindex $candidate 0]
    set left   [expr {[$core xMin] + ($index % $columns) * $window}]
    set bottom [expr {[$core yMin] + ($index / $columns) * $window}]
    set aim_x [expr {min(max($x, $left), $left + $window)}]
    set aim_y [expr {min(max($y, $bottom), $bottom + $window)}]
    set rows [block_rows $index $aim_x $aim_y]
    if {$rows ne {}} {
      return [list $index $rows]
    }
  }
  error [format "spares: no window with room for a cluster near %.1f %.1f um" \
    [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

# Middle of a planned cluster in um, the mean of its cells' centres
proc plan_middle {rows} {
  global block_cells row_height micron
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $block_cells {
    lassign $cell kind master_name line offset width
    lassign [lindex $rows $line] row start
    set sum_x [expr {$sum_x + $start + $offset + $width / 2.0}]
    set sum_y [expr {$sum_y + [[$row getBBox] yMin] + $row_height / 2.0}]
  }
  set count [llength $block_cells]
  return [list [expr {$sum_x / $count / $micron}] [expr {$sum_y / $count / $micron}]]
}

# Plans of all clusters, each taking room from its window
proc plan_all {centers} {
  global cell_area cluster_area micron
  set used $cell_area
  set plans {}
  foreach center $centers {
    lassign $center x y
    lassign [plan_cluster [expr {round($x * $micron)}] [expr {round($y * $micron)}] $used] index rows
    lset used $index [expr {[lindex $used $index] + $cluster_area}]
    lappend plans [list $index $rows [plan_middle $rows]]
  }
  return $plans
}

# A register that the planned clusters leave beyond the planning reach gets
# a cluster of its own, and the clusters settle again.
while {1} {
  set plans [plan_all $centers]
  set worst [farthest $points [lmap plan $plans {lindex $plan 2}]]
  if {[lindex $worst 2] <= $spare_plan_reach} {
    break
  }
  if {[llength $centers] >= 2 * $spare_clusters} {
    error [format "spares: %d clusters leave a register %.1f um from the nearest" \
      [llength $centers] [lindex $worst 2]]
  }
  lappend centers [lrange $worst 0 1]
  set centers [settle $points $centers]
}

# ============================================================================
# Insertion
# ============================================================================

# Clusters are numbered from the south-west, in bands of one window.
set plans [lsort -real -index {2 0} $plans]
set plans [lsort -command {apply {{a b} {
  expr {int([lindex $a 2 1] / $::spare_window) - int([lindex $b 2 1] / $::spare_window)}
}}} $plans]

set clock_net [[$block findBTerm clk] getNet]
set list_rows {}
set cells 0
set cluster 0
foreach plan $plans {
  lassign $plan index rows middle
  lassign $middle middle_x middle_y
  set name [format "spare_%02d" $cluster]
  set tie_net [odb::dbNet_create $block ${name}_tie_lo]

  # The flop's enable comes from the nearest scan flop's enable net.
  set nearest_flop ""
  foreach flop $scan_flop_list {
    lassign [center $flop] flop_x flop_y
    set distance [expr {hypot($flop_x - $middle_x, $flop_y - $middle_y)}]
    if {$nearest_flop eq "" || $distance < $nearest_distance} {
      set nearest_flop $flop
      set nearest_distance $distance
    }
  }
  set enable_net [[$nearest_flop findITerm SE] getNet]

  set counts [dict create]
  foreach cell $block_cells {
    lassign $cell kind master_name line offset width
    set master [$db findMaster $master_name]
    set short [string tolower [regsub {x[0-9p]+f?_ASAP7.*$} $master_name {}]]
    dict incr counts $short
    if {[llength [lsearch -all -index 1 $cluster_masters $master_name]] > 1} {
      set inst_name "${name}_${short}_[expr {[dict get $counts $short] - 1}]"
    } else {
      set inst_name "${name}_${short}"
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    lassign [lindex $rows $line] row start
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$start + $offset + ($width - [$master getWidth]) / 2}] [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED

    # Inputs onto the tie net, the flop's clock onto the root net so that
    # the tree gives it an ungated leaf, and its scan input left to stitching
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      if {$kind eq "tie"} {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      } elseif {$kind eq "flop" && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$kind eq "flop" && $pin eq "SE"} {
        $iterm connect $enable_net
      } elseif {$kind eq "flop" && $pin eq "SI"} {
        continue
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }

    lassign [center $inst] place_x place_y
    lappend list_rows [dict create instance $inst_name cluster $cluster cell $master_name kind $kind \
      x_um [format %.3f $place_x] y_um [format %.3f $place_y] tie_net [$tie_net getName]]
    incr cells
  }

  # A net with dont_touch takes no new connections, so it is set last.
  $tie_net setDoNotTouch 1
  incr cluster
}

global_connect

# ============================================================================
# List and reports
# ============================================================================

write_spare_list [spare_list_path] $list_rows

# Distance from each register to the middle of the nearest cluster
set middles [lmap plan $plans {lindex $plan 2}]
set distances [lsort -real [lmap point $points {
  expr {sqrt([lindex [nearest {*}$point $middles] 1])}
}]]
set worst [lindex $distances end]
set p95 [lindex $distances [expr {int(ceil(0.95 * [llength $distances])) - 1}]]

set cell_area_um2 0.0
foreach item $cluster_masters {
  set master [$db findMaster [lindex $item 1]]
  set cell_area_um2 [expr {$cell_area_um2 + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

set report [open $level_dir/reports/spare_clusters.rpt w]
puts $report [format "%-22s %d" clusters [llength $plans]]
puts $report [format "%-22s %d" cells_per_cluster [llength $cluster_masters]]
puts $report [format "%-22s %d" cells $cells]
puts $report [format "%-22s %.2f" cell_area_um2 [expr {[llength $plans] * $cell_area_um2}]]
puts $report [format "%-22s %d" registers [llength $points]]
puts $report [format "%-22s %.2f" reach_max_um $worst]
puts $report [format "%-22s %.2f" reach_p95_um $p95]
puts $report ""
puts $report [format "%-8s %9s %9s" cluster x_um y_um]
set cluster 0
foreach middle $middles {
  puts $report [format "%-8d %9.2f %9.2f" $cluster {*}$middle]
  incr cluster
}
close $report
puts [format "spares: %d clusters, %d cells, registers within %.1f um (95%% within %.1f um)" \
  [llength $plans] $cells $worst $p95]

stage_report spares 1
path_report spares 20
write_db $::env(STAGE_OUT)
