# ----------------------------------------------------------------------------
# layout_hooks.tcl  Router commands that the layout scripts call
# ----------------------------------------------------------------------------

# ============================================================================
# Clock tree
# ============================================================================

# The tree builder bounds skew and register clock slew itself.
proc build_clock_tree {buffers root skew slew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew $skew -max_slew $slew
}

# Evens out the built tree by skew alone, without the data paths.
proc even_clock_tree {skew} {
  repair_clock_tree -no_timing -judge_by skew -max_skew $skew
}

# ============================================================================
# Layers of single nets
# ============================================================================

proc route_nets_on {nets low high} {
  foreach net $nets {
    set_net_routing -layers $low-$high [get_nets [$net getName]]
  }
}

# ============================================================================
# Repair on extracted wires
# ============================================================================

# Repairs setup, hold and limits on extracted wires, routes again and undoes
# rounds that lose.
proc repair_on_routes {setup_margin hold_margin rules drc_report} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $drc_report]
}

# ============================================================================
# Extraction for timing
# ============================================================================

# Without -for_timing, a fresh session read hold 26 ps worse than sign-off.
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}
