# ----------------------------------------------------------------------------
# clock_tree.tcl  Clock trees, port budgets and timing repair
# ----------------------------------------------------------------------------

set corners {SS FF}
source flow/open.tcl
source flow/rules.tcl
source flow/spare_list.tcl

set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um. The trees run on M4 to
# M6, so they are estimated as M5.
set_wire_rc -clock -layer M5

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off the net now and
# fed from the register tree once it stands. An SRAM behind a clock gate of
# its own keeps the gate, whose clock pin is taken off instead, and the gate
# is sized to drive the macro's pin.
set detached {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach pattern $detached_macros {
    if {![string match $pattern [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm clk]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
      $driver swapMaster [[ord::get_db] findMaster $sram_gate]
      set iterm [$driver findITerm CLK]
    }
    lappend detached $iterm
    $iterm disconnect
  }
}

# ============================================================================
# Tree
# ============================================================================

# The partitions' views give their own tree's latency, so the builder
# balances the top's registers against the partitions' registers.
build_clock_tree $clock_buffers $clock_root $clock_skew $clock_slew

# ============================================================================
# SRAM clock pins onto the register tree
# ============================================================================

# Ungated nets of the tree, from the clock port through tree buffers only
proc ungated_nets {port_name} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port_name] getNet]]
  set found {}
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Leaf buffers of the ungated tree, those that drive register clock pins
set leaf_buffers {}
foreach net [ungated_nets clk] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend leaf_buffers [$driver getInst]
        }
      }
      break
    }
  }
}

# Each SRAM gets a buffer of its own at its clock pin, fed from the net that
# feeds the nearest leaf buffer, so it is clocked at the registers' level
# without loading a register leaf with its pin and wire. A gated SRAM's gate
# takes the buffer's place.
set sram_buffer [[ord::get_db] findMaster [lindex $clock_buffers end]]
foreach iterm $detached {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    set gate [$iterm getInst]
    $iterm connect $feed
    puts "clock gate [$gate getName] on [$feed getName]"
    continue
  }
  set name [string map {. _} [[$iterm getInst] getName]]
  set buffer [odb::dbInst_create $block $sram_buffer "${name}_clock_buffer"]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "clock pin [[$iterm getInst] getName]/clk behind [$buffer getName] on [$feed getName]"
}
detailed_placement

# ============================================================================
# Data loads on a divided clock's source path
# ============================================================================

# A register input on the net between a divider and its clock buffer (a scan
# chain passing the divider) is split off behind a buffer of its own, because
# hold repair leaves nets of the clock network alone.
set split 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $source]]]
    while {$inst ne "NULL" && [$inst findITerm CLK] eq "NULL"} {
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input [$iterm getNet]
        }
      }
      if {$input eq ""} {
        break
      }
      set data_pins {}
      set driver "NULL"
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] in {D SI}} {
          lappend data_pins [get_pins [$iterm getName /]]
        }
      }
      if {$data_pins ne {}} {
        insert_buffer -buffer_cell $port_buffer -load_pins $data_pins \
          -buffer_name clock_split_$split -net_name clock_split_net_$split
        incr split
      }
      set inst $driver
    }
  }
}

# ============================================================================
# Port budgets after the tree
# ============================================================================

# at_mean_arrival gives the reference pin only once the tree is built, so
# the constraints are read again here and by every later stage.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

report_clock_skew -setup > $level_dir/reports/cts_skew.rpt
report_clock_skew -hold >> $level_dir/reports/cts_skew.rpt
report_clock_latency >> $level_dir/reports/cts_skew.rpt

# ============================================================================
# Partition clock pins
# ============================================================================

# The tree builder balances the top's registers against the latest register
# that each partition's view gives, while the specification, section 9,
# holds them to the partitions' mean. The top's tree is first evened out by
# skew alone. Every partition pin then gets whole delay stages alike, and the
# last stage of each is sized, until each partition's mean, the pin's
# arrival plus the mean inside the partition from its views, is nearest the
# middle of the top's core registers at SS. The estimates here read the top's
# leaves later against the partition pins than extraction after routing
# does, by the bias that the level's settings give. Arrivals are taken
# midway between early and late, as the budget takes them.
proc top_register_middle {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "direction == input"] {
    if {[get_property $pin name] ne "CLK" || [string match *_clk_div.* [get_full_name $pin]]
        || [lmap clock [get_property $pin clocks] {get_name $clock}] ne "clk"} {
      continue
    }
    lappend arrivals [clock_middle $pin SS]
  }
  set arrivals [lsort -real $arrivals]
  return [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
}

proc partition_gaps {inside} {
  global partitions partition_name partition_estimate_bias
  estimate_parasitics -placement
  set middle [expr {[top_register_middle] - $partition_estimate_bias}]
  set gaps {}
  for {set index 0} {$index < $partitions} {incr index} {
    set pin [get_pins [format $partition_name $index]/clk]
    lappend gaps [expr {$middle - [clock_middle $pin SS] - $inside}]
  }
  return $gaps
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

if {[info exists partition_mean_file]} {
  even_clock_tree $clock_skew
  set channel [open $partition_mean_file]
  set inside [string trim [read $channel]]
  close $channel
  set gaps [partition_gaps $inside]
  puts "partition clock pins: partitions' means [join [lmap gap $gaps {format %.1f $gap}] { }] ps before the top's middle"

  # Whole stages on every pin alike, by the mean gap, keep the spread of
  # the pins that the builder made.
  set step 16.0
  set stages 0
  while {[mean $gaps] > $step / 2.0 && $stages < 4} {
    for {set index 0} {$index < $partitions} {incr index} {
      set partition [format $partition_name $index]
      insert_buffer -buffer_cell $partition_delay_buffer -load_pins [get_pins $partition/clk] \
        -buffer_name ${partition}_clock_delay_$stages -net_name ${partition}_clock_delay_net_$stages
    }
    incr stages
    set before $gaps
    set gaps [partition_gaps $inside]
    set step [expr {max(4.0, [mean $before] - [mean $gaps])}]
  }

  # The last stage of each pin then takes the size that brings its mean
  # nearest the top's middle.
  set best {}
  if {$stages > 0} {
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
    set gaps [partition_gaps $inside]
  }
  puts "partition clock pins: $stages delay stages, last stage [join [lmap choice $best {lindex $choice 0}] { }],\
 means [join [lmap gap $gaps {format %.1f $gap}] { }] ps before the top's middle"
}

# ============================================================================
# Divider clock pins
# ============================================================================

# The tree builder taps a divider early, so that the divided clock's own
# tree brings its registers level with the core clock's. The test modes
# time the divider as a port register, held to 5% of their period from the
# port registers' mean, and its lead of about 250 ps left no margin there.
# Delay stages go on its clock pin until the lead is within the level's
# limit. The divided clock's registers move later by as much, which only
# the crossings to and from the core clock see.
proc divider_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      if {[catch {get_cells -of_objects $source} cell] || $cell eq ""} {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      while {$inst ne "NULL" && [$inst findITerm CLK] eq "NULL"} {
        set inputs [lmap iterm [$inst getITerms] {
          expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
        }]
        set driver "NULL"
        if {[llength $inputs] == 1} {
          foreach other [[[lindex $inputs 0] getNet] getITerms] {
            if {[$other isOutputSignal]} {
              set driver [$other getInst]
            }
          }
        }
        set inst $driver
      }
      if {$inst ne "NULL" && $inst ni $found} {
        lappend found $inst
      }
    }
  }
  return $found
}

if {[info exists divider_lead_limit]} {
  foreach divider [divider_registers] {
    set pin [get_pins [[$divider findITerm CLK] getName /]]
    set stages 0
    estimate_parasitics -placement
    set lead [expr {[top_register_middle] - [clock_middle $pin SS]}]
    while {$lead > $divider_lead_limit && $stages < 6} {
      insert_buffer -buffer_cell $partition_delay_buffer -load_pins $pin \
        -buffer_name divider_delay_$stages -net_name divider_delay_net_$stages
      incr stages
      estimate_parasitics -placement
      set lead [expr {[top_register_middle] - [clock_middle $pin SS]}]
    }
    puts [format "divider %s: %d delay stages, lead %.1f ps on the top's registers at SS" \
      [$divider getName] $stages $lead]
  }
}

# ============================================================================
# Forwarded clock
# ============================================================================

# Shift and capture modes time the forwarded clock as data, held against the
# core clock's registers, while the tree clocks the divider ahead of them.
# Hold repair leaves clock nets alone, so buffers go in front of the port
# driver here until that hold check is met with margin at both corners. The
# driver itself is sized up first, so that the chip's load moves the pin
# edge, the reference of every AXI check, as little as possible.
proc forwarded_hold {port} {
  estimate_parasitics -placement
  set paths [find_timing_paths -to [get_ports $port] -path_delay min]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}

proc port_driver {port} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "$port has no driver"
}

if {$forwarded_clock ne ""} {
  [port_driver $forwarded_clock] swapMaster [[ord::get_db] findMaster $forwarded_driver]
  read_mode_sdc $shift_sdc
  set delays 0
  while {[forwarded_hold $forwarded_clock] < $forwarded_hold_margin && $delays < 16} {
    insert_buffer -buffer_cell $port_buffer -load_pins [get_pins [[port_driver $forwarded_clock] getName]/A] \
      -buffer_name forward_delay_$delays -net_name forward_delay_net_$delays
    incr delays
  }
  puts "forwarded clock: $delays delay buffers, shift hold [forwarded_hold $forwarded_clock]"
}

# ============================================================================
# Test modes
# ============================================================================

# Paths that only a test mode times, such as the reference toggle into its
# synchronizer once both run on clk, the reset ports in capture and the scan
# enable, get their hold repair here. Hold buffers only add delay, so a later
# mode's repair keeps an earlier one's.
foreach test_sdc $cts_test_sdcs {
  read_mode_sdc $test_sdc
  repair_timing -hold -hold_margin $hold_margin
}
read_mode_sdc $::env(SDC)

# ============================================================================
# Timing repair
# ============================================================================

repair_design
repair_timing -setup -setup_margin $setup_margin

# Nets held constant by case analysis are left out of repair, so the scan
# enable tree is repaired once more with its case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
read_sdc $::env(SDC)

# A partition's ports keep hold slack for the top, where the derate on the
# top's tree between the partition pin and the top's registers is seen. The
# margins are asked for here only, and the constraints are read again after.
if {$port_hold_margin > 0} {
  set outside [at_mean_arrival clk]
  set_output_delay {*}$outside -min [expr {-$port_hold_margin}] [all_outputs]
  set_input_delay {*}$outside -min [expr {-$port_hold_margin}] \
    [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
}

# A controller output of a partition passes the top's port buffer and the
# partition's clock offset in the top, which the partition's constraints do
# not see. Its budget is tightened by that share while hold is repaired, so
# that hold buffers for a register's other loads go on their own branch and
# not on the way to the pin.
if {$port_setup_margin > 0} {
  set outside [at_mean_arrival clk]
  set_output_delay {*}$outside -max [expr {$controller_output_delay + $port_setup_margin}] \
    [get_ports $controller_outputs]
}

# Outputs timed against the forwarded clock share its path up to the divided
# clock's buffer. Flat timing credits that shared path (about 41 ps at SS),
# the top's timing model can't, so they keep that much more hold slack.
if {$forwarded_clock ne ""} {
  set_output_delay -clock $forwarded_clock -min [expr {-$forwarded_output_hold_margin}] \
    [get_ports $forwarded_outputs]
}
repair_timing -hold -hold_margin $hold_margin
if {$port_hold_margin > 0 || $port_setup_margin > 0 || $forwarded_clock ne ""} {
  read_sdc $::env(SDC)
}

detailed_placement
check_placement -verbose
global_connect

# ============================================================================
# Scan enable tree
# ============================================================================

# The enable must reach its flops through a tree of buffers. The repair may
# build part of it from inverter pairs, which count as buffers here.
set queue [list [[$block findBTerm scan_en] getNet]]
set scan_buffers 0
set scan_fanout 0
while {$queue ne {}} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads [llength [$net getITerms]]
  set scan_fanout [expr {max($scan_fanout, $loads)}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr scan_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
puts "scan_en tree: $scan_buffers buffers, largest fanout $scan_fanout"
if {$scan_buffers == 0} {
  error "scan_en has no buffer tree ($scan_buffers buffers, fanout $scan_fanout)"
}

# ============================================================================
# Reports
# ============================================================================

stage_report cts 1
path_report cts 20
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $level_dir/reports/cts_checks.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $level_dir/reports/cts_hold.rpt
report_clock_skew -setup >> $level_dir/reports/cts_skew.rpt
report_clock_skew -hold >> $level_dir/reports/cts_skew.rpt

keep_spares
write_db $::env(STAGE_OUT)
