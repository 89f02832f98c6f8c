# ----------------------------------------------------------------------------
# eco.tcl  Repairs on the routed database for what the routed repair leaves
# ----------------------------------------------------------------------------

# The routed repair of the detailed-route stage sees the functional mode
# only, with scan_en held low by case analysis. Two kinds of miss are then
# left to this stage:
#   - slew and capacitance on the scan enable tree, which the held net hides;
#   - hold in shift mode, on scan paths that functional mode does not time.
# Each is measured on extracted wires first. A level with neither is written
# out unchanged.

set corners {SS FF}
set clock_tree_built 1
source flow/open.tcl
source flow/rules.tcl

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules
set drc_report $level_dir/reports/eco_drc.rpt
set log [open $level_dir/reports/eco.rpt w]
set shift_sdc constraints/${level}_shift.sdc
file delete -force $drc_report

# ============================================================================
# Measures
# ============================================================================

# Load pins of the scan enable tree that are not its own buffers
proc scan_enable_loads {} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm scan_en] getNet]]
  set loads {}
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend loads [$iterm getName /]
      }
    }
  }
  return $loads
}

# Functional constraints with the scan enable free. Paths through its loads
# are left out, so that only its slew and load are judged and repaired.
proc free_scan_enable {} {
  read_functional_sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -through [get_pins [scan_enable_loads]]
}

proc limit_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc worst_hold {} {
  set paths [find_timing_paths -path_delay min]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}

# The functional constraints after shift mode's. Shift mode gives the
# forwarded clock's port an output delay on clk, which the functional
# constraints, where that port is a clock, do not replace.
proc read_functional_sdc {} {
  global forwarded_clock
  if {[info exists forwarded_clock] && $forwarded_clock ne ""} {
    unset_output_delay -clock clk [get_ports $forwarded_clock]
  }
  read_sdc $::env(SDC)
}

proc note {text} {
  puts $::log $text
  puts $text
}

# ============================================================================
# Checks and figures after the repairs
# ============================================================================

proc after_repairs {} {
  global level_dir rules drc_report log shift_sdc

  set markers 0
  if {[file exists $drc_report]} {
    set listing [open $drc_report]
    set markers [regexp -all -line {^violation type:} [read $listing]]
    close $listing
  }
  note "router violations after the repairs: $markers"
  set antenna_nets [check_antennas -report_file $level_dir/reports/eco_antenna.rpt]

  extract_for_timing $rules
  free_scan_enable
  note "scan enable free, after the repairs: [limit_misses] slew and capacitance misses"
  read_sdc $shift_sdc
  note [format "shift mode, after the repairs: worst hold slack %.1f ps" [worst_hold]]
  read_functional_sdc
  note "functional mode, after the repairs: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
 hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
  close $log

  if {$antenna_nets > 0 || $markers > 0} {
    file delete $::env(STAGE_OUT)
    error "the repairs leave $markers router violations and $antenna_nets antenna nets"
  }
}

# ============================================================================
# Scan enable limits
# ============================================================================

extract_for_timing $rules
free_scan_enable
set misses [limit_misses]
note "scan enable free: $misses slew and capacitance misses"
set changed 0
if {$misses > 0} {
  repair_on_routes $routed_setup_margin $eco_hold_margin $rules $drc_report
  set changed 1
}

# ============================================================================
# Shift mode hold
# ============================================================================

if {$changed} {
  extract_for_timing $rules
}
read_sdc $shift_sdc
set hold [worst_hold]
note [format "shift mode: worst hold slack %.1f ps against a margin of %.1f ps" $hold $eco_hold_margin]
if {$hold < $eco_hold_margin} {
  repair_on_routes $routed_setup_margin $eco_hold_margin $rules $drc_report
  set changed 1
}

# ============================================================================
# Checkpoint
# ============================================================================

# An unchanged level is passed on byte for byte. A changed one is written
# before the figures below are extracted.
read_functional_sdc
if {!$changed} {
  note "nothing to repair: the routed database goes on unchanged"
  close $log
  file copy -force $::env(STAGE_IN) $::env(STAGE_OUT)
  # The copy keeps the input's date, which would leave the stage older than
  # its scripts and make it run again at every call.
  file mtime $::env(STAGE_OUT) [clock seconds]
} else {
  write_db $::env(STAGE_OUT)
  after_repairs
}
