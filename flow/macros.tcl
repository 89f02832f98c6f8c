# ----------------------------------------------------------------------------
# macros.tcl  SRAM and partition placement found by query
# ----------------------------------------------------------------------------

source flow/open.tcl

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set die    [$block getDieArea]

set core_lx [expr {double([$core xMin]) / $micron}]
set core_ly [expr {double([$core yMin]) / $micron}]
set core_ux [expr {double([$core xMax]) / $micron}]
set core_uy [expr {double([$core yMax]) / $micron}]

set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $micron}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $micron}]

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# Snap down to the site and row grid of the core
proc on_grid {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}

if {![info exists partition_master]} {

  # ==========================================================================
  # Partition SRAMs
  # ==========================================================================

  # West and east macros stand flush with the core edge. A "north" stack
  # hangs from the north margin, first entry on top, so the counter logic has
  # room between the SRAMs and the north pins.
  set stack_top [expr {$core_uy - $north_margin}]
  foreach {master_name edge height orientation} $macro_plan {
    foreach inst [instances_of $block $master_name] {
      set master [$inst getMaster]
      set width  [expr {double([$master getWidth]) / $micron}]
      set tall   [expr {double([$master getHeight]) / $micron}]

      if {$edge eq "west"} {
        set x $core_lx
      } else {
        set x [on_grid [expr {$core_ux - $width}] $core_lx $site_width]
      }

      if {$height eq "north"} {
        set y [on_grid [expr {$stack_top - $tall}] $core_ly $row_height]
        set stack_top $y
      } else {
        set center [expr {$core_ly + $height * ($core_uy - $core_ly)}]
        set y [on_grid [expr {$center - $tall / 2}] $core_ly $row_height]
      }

      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
      $inst setPlacementStatus FIRM
    }
  }

} else {

  # ==========================================================================
  # Top partitions
  # ==========================================================================

  # West to east by instance name, with the channel that the floorplan left
  # between neighbours. The band below them holds a buffer for every
  # controller port.
  set partitions_found [instances_of $block $partition_master]
  set part_width [expr {double([[[lindex $partitions_found 0] getMaster] getWidth]) / $micron}]
  set die_width  [expr {double([$die dx]) / $micron}]
  set slot [expr {($die_width - $part_width) / ([llength $partitions_found] - 1)}]

  set index 0
  foreach inst $partitions_found {
    place_macro -macro_name [$inst getName] -location [list [expr {$index * $slot}] $port_band] -orientation R0
    $inst setPlacementStatus FIRM
    incr index
  }

}

# ============================================================================
# Record
# ============================================================================

set report [open $level_dir/reports/macro_places.rpt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-28s %-18s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
      [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
  }
}
close $report

stage_report macros
write_db $::env(STAGE_OUT)
