# ----------------------------------------------------------------------------
# handoff_flat.tcl  Flat port-to-register slack for the read-back check
# ----------------------------------------------------------------------------

source scripts/handoff_sdc.tcl

set work_dir $::env(HANDOFF_WORK)
set ::env(FLAT_SDC) $work_dir/flat_$::env(FLAT_CORNER).sdc
port_sdc $::env(HANDOFF_SDC) $::env(FLAT_SDC) 0

source scripts/flat_design.tcl

# ============================================================================
# Port-to-register slack
# ============================================================================

set ports [get_ports -quiet $::env(HANDOFF_PORTS) -filter "direction == input"]
if {[llength $ports] == 0} {
  puts "MISS  flat $corner: no input port matches $::env(HANDOFF_PORTS)"
  exit 2
}
set registers [all_registers -data_pins]

set figures [dict create ports [llength $ports] clocks [expr {$clock_tree ? "propagated" : "ideal"}]]
foreach {check delay} {setup max hold min} {
  set path [lindex [find_timing_paths -from $ports -to $registers -path_delay $delay \
    -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "MISS  flat $corner: no $check path from the ports to a register"
    exit 2
  }
  dict set figures $check [dict create \
    slack [format %.1f [get_property $path slack]] \
    start [get_full_name [get_property $path startpoint]] \
    end   [get_full_name [get_property $path endpoint]]]
}

# Slack of every port, for the comparison port by port
set by_port [dict create]
foreach port $ports {
  dict set by_port [get_full_name $port] [list \
    [format %.2f [get_property $port slack_max]] [format %.2f [get_property $port slack_min]]]
}
dict set figures by_port $by_port

set channel [open $::env(HANDOFF_FIGURES) w]
puts $channel $figures
close $channel

foreach check {setup hold} {
  puts [format "flat %s %s: %s ps, %s to %s" $corner $check \
    [dict get $figures $check slack] [dict get $figures $check start] [dict get $figures $check end]]
}
exit 0
