# ----------------------------------------------------------------------------
# place_global.tcl  Timing-driven global placement with ideal clocks
# ----------------------------------------------------------------------------

source flow/open.tcl
source flow/rules.tcl

# ============================================================================
# Placement
# ============================================================================

global_placement -timing_driven -density $place_density

# ============================================================================
# Ports and electrical repair
# ============================================================================

# Every switching port gets a buffer of its own at the pin
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design

# ============================================================================
# Setup repair
# ============================================================================

repair_timing -setup -setup_margin 0
global_connect

# ============================================================================
# Reports
# ============================================================================

stage_report place 1
path_report place 20
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $level_dir/reports/place_checks.rpt
write_db $::env(STAGE_OUT)
