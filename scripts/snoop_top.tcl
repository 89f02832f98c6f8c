# ----------------------------------------------------------------------------
# snoop_top.tcl  Top setup at the partitions' snoop pins
# ----------------------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/asap7
set view_dir  $::env(SNOOP_VIEWS)
set out_file  $::env(SNOOP_REPORT)
set threads   4
set_thread_count $threads

# ============================================================================
# Kit and partition views, slow corner
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $view_dir/scrb_subch.lef

foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                 SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt SS]
  }
}
read_liberty $view_dir/scrb_subch_SS.lib

# ============================================================================
# Design and constraints
# ============================================================================

read_def $::env(SNOOP_TOP)/final.def
read_spef $::env(SNOOP_TOP)/final.spef
set ::clock_tree_built 1
read_sdc constraints/scrb_top_func.sdc

# ============================================================================
# Paths
# ============================================================================

proc in_ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Each partition's worst snoop pin, and the worst endpoint that is no
# snoop pin. The partitions hold 35 snoop pins each, so the 300 worst
# endpoints hold at least one other. A search frees the paths of the one
# before, so each path is read out at once.
set snoop {}
set worst ""
foreach cell [lsort -dictionary [lmap cell [get_cells -filter "ref_name == scrb_subch" *] {get_full_name $cell}]] {
  set path_end [lindex [find_timing_paths -path_delay max -to [get_pins $cell/snp_*]] 0]
  if {$path_end eq ""} {
    continue
  }
  set points  [get_property $path_end points]
  set port_at [get_property [lindex $points 0] arrival]
  set pin_at  [get_property [lindex $points end] arrival]
  set slack   [in_ps [$path_end slack]]
  set start   [get_full_name [get_property $path_end startpoint]]
  set end     [get_full_name [get_property $path_end endpoint]]
  dict set snoop $cell [list $start $slack $port_at [expr {$pin_at - $port_at}] \
    [in_ps [$path_end target_clk_delay]] [in_ps [$path_end margin]]]
  if {$worst eq "" || $slack < [lindex $worst 2]} {
    set worst [list $start $end $slack]
  }
}

set other ""
foreach path_end [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 -sort_by_slack] {
  set end [get_full_name [get_property $path_end endpoint]]
  if {![string match */snp_* $end]} {
    set other [list $end [in_ps [$path_end slack]]]
    break
  }
}
if {![dict size $snoop] || $other eq ""} {
  puts "snoop top: no snoop path or no other path found"
  exit 2
}
set worst_slack [in_ps [sta::worst_slack_cmd max]]

# ============================================================================
# Report
# ============================================================================

set report [open $out_file w]
puts $report "snoop paths at the top: $::env(SNOOP_TOP), views $view_dir, SS"
puts $report ""
puts $report [format "%-26s %.1f ps" "worst setup slack" $worst_slack]
puts $report [format "%-26s %.1f ps at %s" "worst other endpoint" [lindex $other 1] [lindex $other 0]]
puts $report ""

puts $report "Worst snoop path of each partition (ps)"
puts $report [format "%-10s %-20s %7s %8s %8s %8s %7s" partition port slack port_at top_wire clk_pin setup]
dict for {cell figures} $snoop {
  puts $report [format "%-10s %-20s %7.1f %8.1f %8.1f %8.1f %7.1f" $cell {*}$figures]
}
puts $report ""
close $report

report_checks -path_delay max -from [get_ports [lindex $worst 0]] -to [get_pins [lindex $worst 1]] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out_file

puts [format "snoop top: worst %.1f ps, snoop %.1f ps at %s, other %.1f ps at %s" \
  $worst_slack [lindex $worst 2] [lindex $worst 1] [lindex $other 1] [lindex $other 0]]
