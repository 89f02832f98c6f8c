# ----------------------------------------------------------------------------
# eco_slack.tcl  Slack through the pins that an ECO edit touches
# ----------------------------------------------------------------------------

set corners {SS FF}
set clock_tree_built 1
source flow/open.tcl

foreach corner $corners {
  read_spef -corner $corner $::env(PROBE_SPEF)
}

# Names hold brackets, which the pattern matcher takes as a set
proc exact {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc worst {pin corner delay} {
  set found [find_timing_paths -through $pin -corner $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $found] == 0} {
    return "untimed"
  }
  return [format %.1f [expr {[get_property [lindex $found 0] slack] * 1.0}]]
}

set listing [open $::env(PROBE_PINS)]
set out [open $::env(PROBE_REPORT) w]
puts $out [format "%-60s %10s %10s" pin setup_SS hold_FF]
foreach line [split [string trim [read $listing]] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set pin [get_pins -quiet [exact $name]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [exact $name]]
  }
  if {$pin eq ""} {
    error "eco slack: no pin $name"
  }
  puts $out [format "%-60s %10s %10s" $name [worst $pin SS max] [worst $pin FF min]]
}
close $out
close $listing
