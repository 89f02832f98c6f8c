# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of one level for gatesyn
# ----------------------------------------------------------------------------

set top     $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
file mkdir $out_dir $out_dir/reports

# ============================================================================
# Libraries
# ============================================================================

set_thread_count $env(SYNTH_THREADS)

# Standard cells first: the first library sets the time unit (ps).
read_liberty {*}$env(SYNTH_CELL_LIBS)
if {[info exists env(SYNTH_MACRO_LIBS)] && $env(SYNTH_MACRO_LIBS) ne ""} {
  read_liberty {*}$env(SYNTH_MACRO_LIBS)
}
read_lef $env(SYNTH_TECH_LEF) {*}$env(SYNTH_CELL_LEFS)

# Flops map to DFFHQNx1 only, whose scan twin SDFHx1 also stores on QN. Scan
# cells, clock gates and latches come from the RTL's wrappers or from layout.
set_dont_use $env(SYNTH_DONT_USE)

# ============================================================================
# Design
# ============================================================================

# Registers keep their names and polarity so that equivalence and the scan
# swap can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -unit_per_file -no_translate_off -ignore_assertions \
  {*}[concat {*}[lmap name $env(SYNTH_BLACKBOXES) {list -blackbox $name}]] \
  {*}$env(SYNTH_RTL)
link_design $top

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# ============================================================================
# Mapping
# ============================================================================

if {[info exists env(SYNTH_FIGURES)]} { set_layout_estimate -figures $env(SYNTH_FIGURES) }
synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record $out_dir/reports/registers.tsv

# ============================================================================
# Reports
# ============================================================================

report_cell_usage -flat > $out_dir/reports/cell_usage.rpt
report_design_area      > $out_dir/reports/area.rpt
report_checks -path_count 20 > $out_dir/reports/checks.rpt
report_wns              > $out_dir/reports/wns.rpt
report_tns              > $out_dir/reports/tns.rpt
report_estimate         > $out_dir/reports/estimate.rpt

# Own cells against the planned count, with the share of each threshold
set counts [dict create cells 0 registers 0 blocks 0 L 0 R 0 SL 0]
set netlist [open $out_dir/$top.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s+\($} $line -> master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr counts cells
    dict incr counts $vt
    if {[string match *DFF* $master] || [string match SDF* $master]} {
      dict incr counts registers
    }
  } else {
    dict incr counts blocks
  }
}
close $netlist

set cells [dict get $counts cells]
set report [open $out_dir/reports/cells.rpt w]
puts $report [format "%-16s %8d" cells $cells]
puts $report [format "%-16s %8d" planned $env(SYNTH_PLANNED)]
puts $report [format "%-16s %8.1f" planned_pct [expr {100.0 * $cells / $env(SYNTH_PLANNED)}]]
puts $report [format "%-16s %8d" registers [dict get $counts registers]]
puts $report [format "%-16s %8d" blocks [dict get $counts blocks]]
foreach vt {L R SL} {
  puts $report [format "%-16s %8.1f" ${vt}VT_pct [expr {100.0 * [dict get $counts $vt] / max(1, $cells)}]]
}
close $report
