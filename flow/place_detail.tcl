# ----------------------------------------------------------------------------
# place_detail.tcl  Legal placement and the stage checks
# ----------------------------------------------------------------------------

source flow/open.tcl
source flow/rules.tcl

# ============================================================================
# Legalization
# ============================================================================

detailed_placement
optimize_mirroring
global_connect

# ============================================================================
# Checks
# ============================================================================

# Any failure here ends the run with an error.
check_placement -verbose

# Constraint gaps. An asynchronous input bounded by set_max_delay, a port
# that carries a generated clock and an input that nothing reads are no gaps.
check_setup -verbose > $level_dir/reports/check_setup.rpt
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set gaps {}
set kind ""
set listing [open $level_dir/reports/check_setup.rpt]
while {[gets $listing line] >= 0} {
  if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*)\.$} $line -> kind]} {
    continue
  }
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$name in $clock_ports} {
    continue
  }
  if {[string match "*missing set_input_delay*" $kind]} {
    set bounded [llength [find_timing_paths -from $object -path_delay max]]
    set unread  [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $object]]] == 0}]
    if {$bounded || $unread} {
      continue
    }
  }
  if {[string match "*unconstrained endpoint*" $kind]
      && [llength [find_timing_paths -to $object -path_delay max]]} {
    continue
  }
  lappend gaps "$kind: $name"
}
close $listing
if {$gaps ne {}} {
  error "constraint gaps: [join [lrange $gaps 0 9] {; }]"
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

set block [ord::get_db_block]
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$open_supplies ne {}} {
  error "unconnected supply pins: [lrange $open_supplies 0 9]"
}

# ============================================================================
# Reports
# ============================================================================

stage_report detail 1
path_report detail 20
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $level_dir/reports/detail_checks.rpt

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
