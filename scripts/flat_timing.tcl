# ----------------------------------------------------------------------------
# flat_timing.tcl  Setup and hold of the flat hierarchy, one corner
# ----------------------------------------------------------------------------

source scripts/flat_design.tcl

# ============================================================================
# Slack
# ============================================================================

set setup_wns [sta::format_time [sta::worst_slack_cmd max] 1]
set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
set hold_wns  [sta::format_time [sta::worst_slack_cmd min] 1]
set hold_tns  [sta::format_time [sta::total_negative_slack_cmd min] 1]

# ============================================================================
# Report
# ============================================================================

set report [open $::env(FLAT_REPORT) w]
puts $report [format "%-22s %s" corner $corner]
puts $report [format "%-22s %s" clocks [expr {$clock_tree ? "propagated" : "ideal, no clock tree"}]]
puts $report [format "%-22s %s" partitions [join $partitions " "]]
puts $report [format "%-22s %s" setup_wns_ps $setup_wns]
puts $report [format "%-22s %s" setup_tns_ps $setup_tns]
puts $report [format "%-22s %s" hold_wns_ps $hold_wns]
puts $report [format "%-22s %s" hold_tns_ps $hold_tns]
close $report

report_parasitic_annotation >> $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 10 -format end >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 10 -format end >> $::env(FLAT_REPORT)
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} >> $::env(FLAT_REPORT)
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} >> $::env(FLAT_REPORT)

# ============================================================================
# Verdict
# ============================================================================

set clocks [expr {$clock_tree ? "" : ", ideal clocks (no clock tree)"}]
set line [format "flat %s: setup WNS %s ps TNS %s ps, hold WNS %s ps TNS %s ps%s" \
  $corner $setup_wns $setup_tns $hold_wns $hold_tns $clocks]
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "MISS  $line"
  exit 1
}
puts "ok    $line"
exit 0
