# ----------------------------------------------------------------------------
# route_global.tcl  Global routing, congestion and antenna check
# ----------------------------------------------------------------------------

set corners {SS FF}
set clock_tree_built 1
source flow/open.tcl
source flow/rules.tcl
source flow/spare_list.tcl

set block [ord::get_db_block]

# ============================================================================
# Clock trunk layers
# ============================================================================

set trunk_nets [clock_trunk_nets]
route_nets_on $trunk_nets {*}$clock_trunk
puts "clock trunk: [llength $trunk_nets] nets on [join $clock_trunk { and }]"

# ============================================================================
# Global route
# ============================================================================

# The router writes a congestion report only where routes overflow. An
# empty report stands for none, so that no old one is read.
set congestion_reports [list $level_dir/reports/congestion.rpt $level_dir/reports/congestion_repair.rpt]
file delete {*}$congestion_reports
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $level_dir/reports/congestion.rpt -verbose
if {![file exists $level_dir/reports/congestion.rpt]} {
  close [open $level_dir/reports/congestion.rpt w]
}

# ============================================================================
# Timing on global routes
# ============================================================================

estimate_parasitics -global_routing
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $groute_hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $level_dir/reports/congestion_repair.rpt
  if {![file exists $level_dir/reports/congestion_repair.rpt]} {
    close [open $level_dir/reports/congestion_repair.rpt w]
  }
  estimate_parasitics -global_routing
}

# ============================================================================
# Antennas
# ============================================================================

# The kit states no antenna rules and has no diode cell, so nothing is
# expected here. A violation stops the flow, so that a changed kit is seen.
set antenna_nets [check_antennas -report_file $level_dir/reports/antenna_global.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules on global routes"
}

# ============================================================================
# Reports
# ============================================================================

stage_report groute
path_report groute 20
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $level_dir/reports/groute_checks.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $level_dir/reports/groute_hold.rpt
report_clock_skew -setup > $level_dir/reports/groute_skew.rpt
report_clock_skew -hold >> $level_dir/reports/groute_skew.rpt

keep_spares
write_db $::env(STAGE_OUT)
