# ----------------------------------------------------------------------------
# walker_paths.tcl  Worst setup paths through the patrol walkers
# ----------------------------------------------------------------------------

set corners {SS}
set clock_tree_built 1
source flow/open.tcl

read_spef $level_dir/final.spef

# Paths from the walkers' address, end and start registers, which the pass
# end reads, worst first, one a startpoint
set starts [get_cells -quiet {g_lane*.u_walker.walk_addr* g_lane*.u_walker.end_addr* g_lane*.u_walker.start_addr*}]
if {[llength $starts] == 0} {
  error "walker_paths: no walker registers"
}
set found [find_timing_paths -from [get_pins -of_objects $starts -filter "name == CLK"] -path_delay max \
  -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]

set report [open $::env(PATH_REPORT) w]
puts $report [format "%9s  %s -> %s" slack_ps start end]
foreach path_end [lrange $found 0 9] {
  puts $report [format "%9.1f  %s -> %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $report
puts "walker_paths: written to $::env(PATH_REPORT)"
