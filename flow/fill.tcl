# ----------------------------------------------------------------------------
# fill.tcl  Filler cells, supplies and the final views
# ----------------------------------------------------------------------------

set corners {SS FF}
set clock_tree_built 1
source flow/open.tcl

set block [ord::get_db_block]

# ============================================================================
# Fillers and supplies
# ============================================================================

# Plain fillers only, without decaps, because decaps placed after routing can
# break spacing to the wires. The taps stay where they are.
filler_placement $filler_cells
global_connect
check_placement -verbose

# ============================================================================
# Final database
# ============================================================================

# Database and DEF go out before extraction, which drops the router's patches.
write_db $::env(STAGE_OUT)
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog $level_dir/final.v

# ============================================================================
# Parasitics and timing
# ============================================================================

extract_for_timing $platform/rcx_patterns.rules
write_spef $level_dir/final.spef

stage_report final
path_report final 20
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $level_dir/reports/final_checks.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $level_dir/reports/final_hold.rpt
foreach corner $corners {
  report_clock_skew -setup -corner $corner > $level_dir/reports/final_skew_$corner.rpt
  report_clock_skew -hold -corner $corner >> $level_dir/reports/final_skew_$corner.rpt
  report_clock_latency -corner $corner >> $level_dir/reports/final_skew_$corner.rpt
}
