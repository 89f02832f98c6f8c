# ----------------------------------------------------------------------------
# path_classes.tcl  Late paths of a placed level grouped by class
# ----------------------------------------------------------------------------

set corners {SS}
source flow/open.tcl

set margin [expr {[info exists ::env(CLASS_MARGIN_PS)] ? $::env(CLASS_MARGIN_PS) : 45.0}]
set limit  4000

estimate_parasitics -placement

# A register's unit: its instance path without the register's own name and
# without generate indices, so that the six lanes and the twenty counters
# fall into one class each
proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    regsub {\[[0-9]+\]$} [get_property $pin full_name] {} name
    regsub {^mc[0-9]+_} $name {mc*_} name
    return "port $name"
  }
  set cell [get_property [get_cells -of_objects $pin] full_name]
  set parts [split $cell .]
  set unit [join [lrange $parts 0 end-1] .]
  if {$unit eq ""} {
    set unit "(level)"
  }
  regsub -all {\[[0-9]+\]} $unit {[*]} unit
  return $unit
}

proc depth_of {path_end} {
  set start [get_property $path_end startpoint]
  set start_cell [get_property [get_cells -quiet -of_objects $start] full_name]
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]
        && [get_property [get_cells -of_objects $pin] full_name] ne $start_cell} {
      incr depth
    }
  }
  return $depth
}

# ============================================================================
# Classes
# ============================================================================

set classes [dict create]
set found [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]
set counted 0
foreach path_end $found {
  set slack [expr {[get_property $path_end slack]}]
  if {$slack > $margin} {
    break
  }
  incr counted
  set key "[unit_of [get_property $path_end startpoint]] -> [unit_of [get_property $path_end endpoint]]"
  set depth [depth_of $path_end]
  if {![dict exists $classes $key]} {
    dict set classes $key [list 0 $slack 0 0 $depth]
  }
  lassign [dict get $classes $key] count worst failing shortest deepest
  incr count
  if {$slack < 0} {
    incr failing
  }
  dict set classes $key [list $count [expr {min($worst, $slack)}] $failing 0 [expr {max($deepest, $depth)}]]
}

set report [open $::env(CLASS_REPORT) w]
puts $report [format "# %s, %s: endpoints within %.0f ps of failing at SS, ideal clocks, placement parasitics" \
  $level [file tail $::env(STAGE_IN)] $margin]
puts $report [format "# worst slack %.1f ps, %d endpoints counted" \
  [sta::format_time [sta::worst_slack_cmd max] 1] $counted]
puts $report [format "%-8s %-9s %-8s %-6s %s" worst_ps endpoints failing depth class]
set rows {}
dict for {key values} $classes {
  lassign $values count worst failing unused deepest
  lappend rows [list $worst $count $failing $deepest $key]
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row worst count failing deepest key
  puts $report [format "%-8.1f %-9d %-8d %-6d %s" $worst $count $failing $deepest $key]
}
close $report
puts "ok    path classes of $level written to $::env(CLASS_REPORT)"
