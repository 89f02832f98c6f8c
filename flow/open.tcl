# ----------------------------------------------------------------------------
# open.tcl  Loads libraries, level settings and a checkpoint
# ----------------------------------------------------------------------------

set started   [clock milliseconds]
set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set platform  $::env(FLOW_HOME)/platforms/asap7

source flow/$level.tcl
set_thread_count $threads

# Router commands behind procs
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# ============================================================================
# Kit views
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

# A stage that repairs hold sets corners to {SS FF} before it sources this
# file. Block views name their corner as CORNER in the path.
if {![info exists corners]} {
  set corners {SS}
}
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  foreach lib $block_libs {
    read_liberty {*}$corner_option [string map [list CORNER $corner] $lib]
  }
}

# ============================================================================
# Design
# ============================================================================

if {$::env(STAGE_IN) ne ""} {
  read_db $::env(STAGE_IN)
}

if {[ord::get_db_block] ne "NULL"} {
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  set_dont_use $dont_use
}

# ============================================================================
# Stage report
# ============================================================================

# Cell count, starting utilization and setup slack of the stage in hand
proc stage_report {stage {placed 0}} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set micron [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

  set cells 0
  set taps 0
  set macros 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
      incr taps
    } else {
      incr cells
    }
    set cell_area [expr {$cell_area + $area}]
  }

  if {$placed} {
    estimate_parasitics -placement
  }
  set report [open $::level_dir/reports/$stage.rpt w]
  puts $report [format "%-22s %s" stage $stage]
  puts $report [format "%-22s %d" cells $cells]
  puts $report [format "%-22s %d" taps $taps]
  puts $report [format "%-22s %d" macros $macros]
  puts $report [format "%-22s %.1f" core_area_um2 $core_area]
  puts $report [format "%-22s %.1f" utilization_pct [expr {100.0 * $cell_area / $core_area}]]
  puts $report [format "%-22s %.1f" outside_macros_pct \
    [expr {100.0 * ($cell_area - $macro_area) / ($core_area - $macro_area)}]]
  puts $report [format "%-22s %s" worst_slack_ps [sta::format_time [sta::worst_slack_cmd max] 1]]
  puts $report [format "%-22s %s" tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]]
  puts $report [format "%-22s %s" hold_slack_ps [sta::format_time [sta::worst_slack_cmd min] 1]]
  puts $report [format "%-22s %.1f" run_time_s [expr {([clock milliseconds] - $::started) / 1000.0}]]
  close $report
}

# Worst late paths with their start, end, slack and cell depth
proc path_report {stage count} {
  set report [open $::level_dir/reports/${stage}_paths.rpt w]
  puts $report [format "%-10s %-6s  %-40s %s" slack_ps depth start end]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set depth 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]
          && [get_property $pin full_name] ne [get_property $start full_name]
          && [get_property [get_cells -of_objects $pin] full_name] ne
             [get_property [get_cells -quiet -of_objects $start] full_name]} {
        incr depth
      }
    }
    puts $report [format "%-10.1f %-6d  %-40s %s" \
      [get_property $path_end slack] $depth \
      [get_property $start full_name] [get_property [get_property $path_end endpoint] full_name]]
  }
  close $report
}

# ============================================================================
# Clock networks
# ============================================================================

# Nets of every clock tree, from the clock sources through buffers,
# clock gates and multiplexers, up to register and macro clock pins
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
        lappend queue [$bterm getNet]
      } elseif {$bterm eq "NULL"} {
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  set found {}
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set gate [string match ICG* [$master getName]]
      set clock_pin [expr {[[$iterm getMTerm] getName] eq "CLK"}]
      if {[$master isBlock] || $gate != $clock_pin} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# Clock nets above the last buffer level: those with a load that carries
# the clock on, such as a buffer, a clock gate or a partition's clock pin.
# Leaf nets feed only registers and SRAMs.
proc clock_trunk_nets {} {
  global partition_master
  set trunk {}
  foreach net [clock_network_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set carries [expr {[info exists partition_master] && [$master getName] eq $partition_master}]
      } elseif {[string match ICG* [$master getName]]} {
        set carries [expr {[[$iterm getMTerm] getName] eq "CLK"}]
      } else {
        set carries [expr {[$inst findITerm CLK] eq "NULL"}]
      }
      if {$carries} {
        lappend trunk $net
        break
      }
    }
  }
  return $trunk
}

# ============================================================================
# Modes
# ============================================================================

# One mode's constraints in place of another's. read_sdc adds to what is set,
# so case analysis, port delays and exceptions that one mode sets and another
# does not are taken off first. The modes share their clock names, and each
# mode's SDC defines its clocks again.
proc read_mode_sdc {sdc} {
  set ports {}
  foreach name {test_mode scan_en} {
    if {[[ord::get_db_block] findBTerm $name] ne "NULL"} {
      lappend ports [get_ports $name]
    }
  }
  if {$ports ne {}} {
    unset_case_analysis $ports
  }
  set resets [get_ports -quiet {rst_n axi_rst_n ref_rst_n}]
  if {$resets ne {}} {
    unset_path_exceptions -from $resets
    unset_input_delay -clock clk $resets
  }
  if {[get_ports -quiet scan_en] ne {}} {
    unset_path_exceptions -from [get_ports scan_en]
    unset_input_delay -clock clk [get_ports scan_en]
  }
  if {[get_clocks -quiet ref_clk] ne {}} {
    unset_path_exceptions -from [get_clocks ref_clk]
  }
  global forwarded_clock
  if {[info exists forwarded_clock] && $forwarded_clock ne ""} {
    unset_output_delay -clock clk [get_ports $forwarded_clock]
  }
  read_sdc $sdc
}

# Buffer that drives a partition's clock pin
proc clock_pin_driver {partition} {
  set net [[[[ord::get_db_block] findInst $partition] findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "$partition/clk has no driver"
}

# Arrival of clk's rising edge at a pin at one corner, midway between its
# early and late arrival, in ps, as the skew budget takes it
proc clock_middle {pin corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $report -> early late]} {
    error "no arrival of clk at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}
