# ----------------------------------------------------------------------------
# route_detail.tcl  Detailed routing and the router's checks
# ----------------------------------------------------------------------------

set corners {SS FF}
set clock_tree_built 1
source flow/open.tcl
source flow/rules.tcl
source flow/spare_list.tcl

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $level_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# ============================================================================
# Repair on extracted wires
# ============================================================================

# Estimates miss the clock wire out to the SRAM clock pins, so hold into the
# SRAMs is repaired again on extracted wires, with slew and load limits.
repair_on_routes $routed_setup_margin $routed_hold_margin $platform/rcx_patterns.rules \
  $level_dir/reports/route_drc.rpt

# Markers that the route leaves
set markers 0
if {[file exists $level_dir/reports/route_drc.rpt]} {
  set listing [open $level_dir/reports/route_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $listing]]
  close $listing
}
puts "router violations: $markers"

set antenna_nets [check_antennas -report_file $level_dir/reports/antenna_detail.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules after detailed routing"
}

# The checkpoint is written before extraction, which drops the router's
# patches from the database.
keep_spares
write_db $::env(STAGE_OUT)

# ============================================================================
# Reports
# ============================================================================

extract_for_timing $platform/rcx_patterns.rules
stage_report droute
path_report droute 20
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $level_dir/reports/droute_checks.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $level_dir/reports/droute_hold.rpt
