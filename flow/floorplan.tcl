# ----------------------------------------------------------------------------
# floorplan.tcl  Die, core, rows and tracks from the netlist
# ----------------------------------------------------------------------------

source flow/open.tcl

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [$block getDbUnitsPerMicron]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ============================================================================
# Area of the scan-mapped netlist
# ============================================================================

# Flops are counted at the size of their scan twins, which replace them
# before placement.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_flops [$master getName]]} {
    set master [$db findMaster [dict get $scan_flops [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set tap       [$db findMaster $tap_master]
set tap_area  [expr {double([$tap getWidth]) * [$tap getHeight] / $micron / $micron}]
set row_height [expr {double([$tap getHeight]) / $micron}]

# ============================================================================
# Outline
# ============================================================================

if {![info exists partition_master]} {

  # Partition: square core at the starting utilization. Taps depend on the
  # core, so the size is found in a few rounds.
  set taps 0
  for {set round 0} {$round < 4} {incr round} {
    set core_area  [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
    set core_width [expr {sqrt($core_area / $aspect_ratio)}]
    set rows       [expr {$aspect_ratio * $core_width / $row_height}]
    set taps       [expr {round($rows * (2 + $core_width / (4 * $tap_distance)))}]
  }
  set die_width  [snap_up [expr {$core_width + 2 * $core_margin}] $width_step]
  set die_height [snap_up [expr {$aspect_ratio * $core_width + 2 * $core_margin}] $height_step]

  # A kept outline wins over the one that the utilization gives, so that the
  # chip's floorplan takes the partition unchanged. The check of the starting
  # utilization then tells whether the netlist still fits it.
  if {[info exists kept_outline]} {
    puts [format "outline from utilization %.3f x %.3f, kept %.3f x %.3f" \
            $die_width $die_height {*}$kept_outline]
    lassign $kept_outline die_width die_height
  }
  set core_box   [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

} else {

  # Top: six partitions abut the south edge in a row, with equal channels,
  # and the top's own logic fills the strip above them.
  set partition [$db findMaster $partition_master]
  set part_width  [expr {double([$partition getWidth]) / $micron}]
  set part_height [expr {double([$partition getHeight]) / $micron}]
  set slot        [expr {floor(($part_width + $channel_max) / $width_step + 1e-9) * $width_step}]
  set die_width   [expr {($partitions - 1) * $slot + $part_width}]
  set die_height  [snap_up [expr {$die_width / $outline_ratio}] $height_step]

  # The rows stop one row short of the south and north edges. Supply vias on
  # rails at the die edge came within spacing of the port pins there.
  set core_box    [list 0 $row_height $die_width [expr {$die_height - $row_height}]]

}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area $core_box
source $platform/openRoad/make_tracks.tcl

# ============================================================================
# Record
# ============================================================================

set report [open $level_dir/reports/floorplan_size.rpt w]
puts $report [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $report [format "%-22s %.1f" macro_area_um2 $macro_area]
puts $report [format "%-22s %.3f" die_width_um $die_width]
puts $report [format "%-22s %.3f" die_height_um $die_height]
if {[info exists slot]} {
  puts $report [format "%-22s %.3f" partition_pitch_um $slot]
  puts $report [format "%-22s %.3f" channel_um [expr {$slot - $part_width}]]
  puts $report [format "%-22s %.3f" strip_um [expr {$die_height - $part_height}]]
}
close $report

stage_report floorplan
write_db $::env(STAGE_OUT)
