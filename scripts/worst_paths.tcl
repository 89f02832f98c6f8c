# ----------------------------------------------------------------------------
# worst_paths.tcl  Worst setup or hold paths of one level, mode and corner
# ----------------------------------------------------------------------------

set corners [list $::env(PATH_CORNER)]
set clock_tree_built 1
source flow/open.tcl

set check    $::env(PATH_CHECK)
set mode_sdc $::env(PATH_SDC)
set count    5

read_spef $level_dir/final.spef
read_mode_sdc $mode_sdc

# ============================================================================
# Paths
# ============================================================================

# Cells on a path between its start and its end, the start's own cell and
# port buffers at either end counted like any other cell
proc logic_levels {path_end} {
  set start [get_property $path_end startpoint]
  set start_cell [get_property [get_cells -quiet -of_objects $start] full_name]
  set levels 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] full_name] ne $start_cell} {
      incr levels
    }
  }
  return $levels
}

# The worst path of each endpoint in every group, worst first over all groups
set delay [dict get {setup max hold min} $check]
set found [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set found [lsort -real -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $found]

set report [open $::env(PATH_REPORT) w]
puts $report [format "%-10s %-8s %-6s %-6s %9s %6s  %s -> %s" level mode check corner slack_ps levels start end]
foreach path_end [lrange $found 0 [expr {$count - 1}]] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  puts $report [format "%-10s %-8s %-6s %-6s %9.1f %6d  %s -> %s" $level \
    [lindex [split [file rootname [file tail $mode_sdc]] _] end] $check $::env(PATH_CORNER) \
    [get_property $path_end slack] [logic_levels $path_end] $start $end]
}
close $report
puts "worst_paths: $level $check at $::env(PATH_CORNER) written to $::env(PATH_REPORT)"
