# ----------------------------------------------------------------------------
# eco_hooks.tcl  Router commands that the ECO's layout scripts call
# ----------------------------------------------------------------------------

# Kept apart from the release's hooks, whose content the frozen stages
# depend on.
# ============================================================================
# Routing of an ECO's changed nets
# ============================================================================

# Antenna faults are mended with metal alone, since the router's own cure
# would add cells that the splice into the layout cannot carry.
proc route_changed_nets {drc_report} {
  detailed_route -output_drc $drc_report -droute_end_iter 64 -bridge_antennas -verbose 1
}

# Opens, dead ends and loops by metal alone, and the router's markers
proc wiring_faults {} {
  return [check_wiring -verbose]
}

proc route_markers {drc_report} {
  detailed_route -check_only -output_drc $drc_report
  set listing [open $drc_report]
  set markers [regexp -all -line {^violation type:} [read $listing]]
  close $listing
  return $markers
}
