# ----------------------------------------------------------------------------
# eco.tcl  Repairs on the routed database for what the routed repair leaves
# ----------------------------------------------------------------------------

# The routed repair of the detailed-route stage sees the functional mode
# only, with scan_en held low by case analysis. Two kinds of miss are then
# left to this stage:
#   - slew and capacitance on the scan enable tree, which the held net hides;
#   - hold in the test modes, on scan paths, scan enable branches and reset
#     ports that functional mode does not time.
# Each is measured on extracted wires first. A level with neither is written
# out unchanged.

set corners {SS FF}
set clock_tree_built 1
source flow/open.tcl
source flow/rules.tcl
source flow/spare_list.tcl

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules
set drc_report $level_dir/reports/eco_drc.rpt
set log [open $level_dir/reports/eco.rpt w]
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
  switch_mode $::env(SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -through [get_pins [scan_enable_loads]]
  set ::scan_enable_freed 1
}

# A mode's constraints, without the cut through the scan enable's loads,
# which capture mode times.
proc switch_mode {sdc} {
  if {[info exists ::scan_enable_freed]} {
    unset_path_exceptions -through [get_pins [scan_enable_loads]]
    unset ::scan_enable_freed
  }
  read_mode_sdc $sdc
}

proc limit_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc worst_hold {} {
  set paths [find_timing_paths -path_delay min]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}

proc worst_setup {} {
  return [sta::format_time [sta::worst_slack_cmd max] 3]
}

proc note {text} {
  puts $::log $text
  puts $text
}

# ============================================================================
# Checks and figures after the repairs
# ============================================================================

proc after_repairs {} {
  global level_dir rules drc_report log test_sdcs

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
  foreach test_sdc $test_sdcs {
    switch_mode $test_sdc
    note [format "%s, after the repairs: worst hold slack %.1f ps" [file tail $test_sdc] [worst_hold]]
  }
  switch_mode $::env(SDC)
  note "functional mode, after the repairs: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
 hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
  close $log

  if {$antenna_nets > 0 || $markers > 0} {
    file delete $::env(STAGE_OUT)
    error "the repairs leave $markers router violations and $antenna_nets antenna nets"
  }
}

# ============================================================================
# Port buffers of the test controls
# ============================================================================

# A port that switches needs a buffer of its own at the pin. The placement
# stage's port buffering passes over inputs held by case analysis in the
# functional constraints, but capture mode switches scan_en, so a port whose
# net still meets anything but one buffer gets one here, at its pin.
set changed 0
foreach port_name $switched_test_ports {
  set bterm [$block findBTerm $port_name]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -load_pins [get_pins [lmap iterm $loads {$iterm getName /}]] \
    -buffer_name ${port_name}_port_buffer -net_name ${port_name}_port_net
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  note "port buffer: $port_name had [llength $loads] loads and gets [[$buffer getMaster] getName] at its pin"
  set changed 1
}
if {$changed} {
  detailed_placement
  repair_on_routes $routed_setup_margin $eco_hold_margin $rules $drc_report
}

# ============================================================================
# Clock leaves
# ============================================================================

# Placement and global-route estimates do not show which of the top's clock
# leaves come out early once the tree is routed. On the extracted tree, a
# delay buffer goes in front of each leaf buffer whose earliest register on
# clk lies more than the window below the latest, one buffer a round, and
# the new nets are routed on the trunk layers like the rest of the tree.
# Arrivals are taken midway between early and late at SS, as the budget of
# the specification, section 9, takes them.
proc clock_leaves {} {
  set leaves [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[get_property $pin name] ne "CLK" || [string match *_clk_div.* $name]
        || [lmap clock [get_property $pin clocks] {get_name $clock}] ne "clk"} {
      continue
    }
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [clock_middle $pin SS]
  }
  return $leaves
}

# A leaf is raised once at most. Repeated raises of one small leaf read
# early by this extraction came out 30 ps late in flat timing at 909 ps.
if {[info exists clock_leaf_window]} {
  set raised_leaves {}
  for {set round 1} {$round <= $clock_leaf_rounds} {incr round} {
    extract_for_timing $rules
    set leaves [clock_leaves]
    set latest [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]]
    set floor [expr {$latest - $clock_leaf_window}]
    set raised 0
    dict for {net arrivals} $leaves {
      if {[tcl::mathfunc::min {*}$arrivals] >= $floor || $net in $raised_leaves} {
        continue
      }
      lappend raised_leaves $net
      set driver ""
      foreach iterm [[$block findNet $net] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      insert_buffer -buffer_cell $clock_leaf_delay -load_pins [get_pins [$driver getName]/A] \
        -buffer_name clock_leaf_delay_${round}_$raised -net_name clock_leaf_delay_net_${round}_$raised
      incr raised
    }
    note [format "clock leaves, round %d: latest register %.1f ps, %d leaves under %.1f ps raised" \
      $round $latest $raised $floor]
    if {$raised == 0} {
      break
    }
    detailed_placement
    route_nets_on [clock_trunk_nets] {*}$clock_trunk
    repair_on_routes $routed_setup_margin $eco_hold_margin $rules $drc_report
    set changed 1
  }
}

# ============================================================================
# Partition clock pins
# ============================================================================

# The clock tree stage sized the delay in front of each partition clock pin
# on estimates. On the extracted tree the last stage of each pin takes again
# the size that brings the partition's mean, the pin's arrival plus the mean
# inside the partition, nearest the middle of the top's registers on clk. A
# pin that stays early by more than half its last stage gets one more stage.
proc partition_gaps {inside} {
  global partitions partition_name
  set arrivals [concat {*}[dict values [clock_leaves]]]
  set middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
  set gaps {}
  for {set index 0} {$index < $partitions} {incr index} {
    set pin [get_pins [format $partition_name $index]/clk]
    lappend gaps [expr {$middle - [clock_middle $pin SS] - $inside}]
  }
  return $gaps
}

proc size_partition_delays {inside} {
  global partitions partition_name partition_delay_sizes
  set best [lrepeat $partitions {}]
  foreach size $partition_delay_sizes {
    set master [[ord::get_db] findMaster $size]
    for {set index 0} {$index < $partitions} {incr index} {
      [clock_pin_driver [format $partition_name $index]] swapMaster $master
    }
    set trial [partition_gaps $inside]
    for {set index 0} {$index < $partitions} {incr index} {
      set gap [lindex $trial $index]
      if {[lindex $best $index] eq {} || abs($gap) < abs([lindex $best $index 1])} {
        lset best $index [list $size $gap]
      }
    }
  }
  for {set index 0} {$index < $partitions} {incr index} {
    [clock_pin_driver [format $partition_name $index]] swapMaster [[ord::get_db] findMaster [lindex $best $index 0]]
  }
  return $best
}

# Sizing each pin on its own nearest the middle at SS left the six pins
# 5.0 ps apart at SS but 11.1 ps apart at FF, over the class's 10 ps, because
# the weakest sizes slow down unlike the rest at FF. The sizes are then
# evened out pin by pin against the larger of the two spreads, with a small
# weight on moving the pins' mean away from the top's middle.
proc pin_spread {corner} {
  global partitions partition_name
  set arrivals {}
  for {set index 0} {$index < $partitions} {incr index} {
    lappend arrivals [clock_middle [get_pins [format $partition_name $index]/clk] $corner]
  }
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

proc pin_cost {inside} {
  set gaps [partition_gaps $inside]
  set mean [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}]
  return [expr {max([pin_spread SS], [pin_spread FF]) + 0.25 * abs($mean)}]
}

proc even_partition_pins {inside} {
  global partitions partition_name partition_delay_sizes
  set cost [pin_cost $inside]
  for {set round 1} {$round <= 3} {incr round} {
    set improved 0
    for {set index 0} {$index < $partitions} {incr index} {
      set driver [clock_pin_driver [format $partition_name $index]]
      set kept [[$driver getMaster] getName]
      foreach size $partition_delay_sizes {
        if {$size eq $kept} {
          continue
        }
        $driver swapMaster [[ord::get_db] findMaster $size]
        set trial [pin_cost $inside]
        if {$trial < $cost - 0.05} {
          set cost $trial
          set kept $size
          set improved 1
        }
      }
      $driver swapMaster [[ord::get_db] findMaster $kept]
    }
    if {!$improved} {
      break
    }
  }
  return [list [pin_spread SS] [pin_spread FF]]
}

if {[info exists partition_mean_file]} {
  set channel [open $partition_mean_file]
  set inside [string trim [read $channel]]
  close $channel
  extract_for_timing $rules
  set before [partition_gaps $inside]
  set best [size_partition_delays $inside]
  set added 0
  for {set index 0} {$index < $partitions} {incr index} {
    if {[lindex $best $index 1] > $partition_stage_step / 2.0} {
      set partition [format $partition_name $index]
      insert_buffer -buffer_cell $partition_delay_buffer -load_pins [get_pins $partition/clk] \
        -buffer_name ${partition}_clock_delay_eco -net_name ${partition}_clock_delay_net_eco
      incr added
    }
  }
  if {$added} {
    set best [size_partition_delays $inside]
  }
  set first [list [pin_spread SS] [pin_spread FF]]
  set evened [even_partition_pins $inside]
  set stages {}
  for {set index 0} {$index < $partitions} {incr index} {
    lappend stages [[[clock_pin_driver [format $partition_name $index]] getMaster] getName]
  }
  note [format "partition clock pins: spread %.1f ps at SS and %.1f ps at FF, evened to %.1f and %.1f ps,\
 last stages %s" {*}$first {*}$evened [join $stages { }]]
  note "partition clock pins: means [join [lmap gap $before {format %.1f $gap}] { }] ps before the top's middle,\
 $added stages added, last stages [join [lmap choice $best {lindex $choice 0}] { }],\
 means [join [lmap choice $best {format %.1f [lindex $choice 1]}] { }] ps"
  detailed_placement
  route_nets_on [clock_trunk_nets] {*}$clock_trunk
  repair_on_routes $routed_setup_margin $eco_hold_margin $rules $drc_report
  set changed 1
}

# ============================================================================
# Scan enable limits
# ============================================================================

extract_for_timing $rules
free_scan_enable
set misses [limit_misses]
note "scan enable free: $misses slew and capacitance misses"
if {$misses > 0} {
  repair_on_routes $routed_setup_margin $eco_hold_margin $rules $drc_report
  set changed 1
}

# ============================================================================
# Test mode hold
# ============================================================================

# Each test mode is repaired in turn, and the turn is taken again while any
# mode has fallen under its margin, so that no mode's repair undoes
# another's. A test mode sees its own slow clock only, so its hold buffers
# can land on functional paths with little setup slack: each turn ends with
# functional setup, repaired in its own mode when it has gone negative.
for {set turn 1} {$turn <= 3} {incr turn} {
  set repaired 0
  foreach test_sdc $test_sdcs {
    if {$changed} {
      extract_for_timing $rules
    }
    switch_mode $test_sdc
    set hold [worst_hold]
    note [format "%s, turn %d: worst hold slack %.1f ps against a margin of %.1f ps" \
      [file tail $test_sdc] $turn $hold $eco_hold_margin]
    if {$hold < $eco_hold_margin} {
      repair_on_routes $routed_setup_margin $eco_hold_margin $rules $drc_report
      set changed 1
      set repaired 1
    }
  }
  if {$changed} {
    extract_for_timing $rules
  }
  switch_mode $::env(SDC)
  set setup [worst_setup]
  note [format "functional mode, turn %d: worst setup slack %.1f ps" $turn $setup]
  if {$setup < 0} {
    repair_on_routes $routed_setup_margin $eco_hold_margin $rules $drc_report
    set changed 1
    set repaired 1
  }
  if {!$repaired} {
    break
  }
}

# ============================================================================
# Checkpoint
# ============================================================================

# An unchanged level is passed on byte for byte. A changed one is written
# before the figures below are extracted.
keep_spares
switch_mode $::env(SDC)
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
