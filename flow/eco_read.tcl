# ----------------------------------------------------------------------------
# eco_read.tcl  Spliced routing read back, checked and timed
# ----------------------------------------------------------------------------

set corners {SS FF}
set clock_tree_built 1
source flow/open.tcl
source $::env(ECO_HOOKS)

read_def $::env(DEF_IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
source flow/rules.tcl

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

# A DEF carries no rules of global connection, so the grid's are given again
# for the cells that later stages add.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ============================================================================
# Checks of the spliced routing
# ============================================================================

set faults [wiring_faults]
set markers [route_markers [file rootname $::env(STAGE_OUT)]_drc.rpt]
set antenna_nets [check_antennas -report_file $level_dir/reports/eco_antenna.rpt]
puts "eco read: $faults wiring faults, $markers router markers, $antenna_nets antenna nets"

# A net cut back at a moved pin keeps its wires on V5 and above as a stub,
# whose ends are dead ends. Those are judged after this stage
# (scripts/eco_faults.py), which allows dead ends on the cut nets alone.
set cut_back [expr {[info exists ::env(ECO_TRIMS)] && [file size $::env(ECO_TRIMS)] > 0}]
if {$antenna_nets > 0 || (!$cut_back && ($faults > 0 || $markers > 0))} {
  error "the spliced routing has $faults wiring faults, $markers router markers and $antenna_nets antenna nets"
}

write_db $::env(STAGE_OUT)

# ============================================================================
# Timing
# ============================================================================

extract_for_timing $rules
stage_report eco_route
path_report eco_route 20
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $level_dir/reports/eco_route_checks.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $level_dir/reports/eco_route_hold.rpt
