# ----------------------------------------------------------------------------
# eco_final.tcl  Final database, netlist and parasitics of an ECO
# ----------------------------------------------------------------------------

set corners {SS FF}
set clock_tree_built 1
source flow/open.tcl
source flow/spare_list.tcl

set block [ord::get_db_block]

# ============================================================================
# Spares
# ============================================================================

# The routed nets came back through DEF, which carries no dont_touch, so the
# spare gates, tie cells and tie nets get it again as the spare stage gave it.
# The used spares are then judged against the edit list.
foreach row [read_spare_list [spare_list_path]] {
  if {[dict get $row kind] ne "flop"} {
    [$block findInst [dict get $row instance]] setDoNotTouch 1
    [$block findNet [dict get $row tie_net]] setDoNotTouch 1
  }
}
keep_spares

# ============================================================================
# Final database
# ============================================================================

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
