# ----------------------------------------------------------------------------
# eco_patch.tcl  Functional patch on the routed top
# ----------------------------------------------------------------------------

set corners {SS FF}
set clock_tree_built 1
source flow/open.tcl
source flow/rules.tcl

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set rules  $platform/rcx_patterns.rules
set log    [open $level_dir/reports/eco_patch.rpt w]

# New flops take clock leaves within this many ps of the partitions' mean
set eco_leaf_window 5.0

proc note {text} {
  puts $::log $text
  puts $text
}

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ============================================================================
# Clock arrivals of the release
# ============================================================================

# The new flops take leaves of the extracted release tree, so the arrivals
# are read before anything changes.
extract_for_timing $rules

# Nets of clk's tree that pass no clock gate, down to register clock pins
proc ungated_leaves {} {
  global block
  set queue [list [[$block findBTerm clk] getNet]]
  set leaves {}
  set seen {}
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Arrival of a leaf, midway between early and late at SS, at its first
# register
proc leaf_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      return [clock_middle [get_pins [$iterm getName /]] SS]
    }
  }
}

# Nets with wire on M7 or above take no new pin, since the frozen upper
# layers keep their routes.
set upper_nets [dict create]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set layer [[$shape getTechVia] getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] >= 7} {
      dict set upper_nets [$net getName] 1
      break
    }
  }
}

set leaves [dict create]
foreach net [ungated_leaves] {
  if {![dict exists $upper_nets [$net getName]]} {
    dict set leaves [$net getName] [leaf_arrival $net]
  }
}

# Partitions' mean arrival: each clock pin's arrival plus the mean inside
set channel [open $partition_mean_file]
set inside [string trim [read $channel]]
close $channel
set means {}
for {set index 0} {$index < $partitions} {incr index} {
  lappend means [expr {[clock_middle [get_pins [format $partition_name $index]/clk] SS] + $inside}]
}
set partition_mean [expr {[average $means]}]
note [format "partitions' mean arrival at SS: %.1f ps, %d ungated leaves of clk below M7" $partition_mean [dict size $leaves]]

# ============================================================================
# Patch
# ============================================================================

remove_fillers

set new_cells {}
set new_flops {}
set changed_nets {}
set removed_cells {}

proc eco_net {name} {
  global block
  odb::dbNet_create $block $name
}

# New flops take the register's name, so that reports and chains show it.
proc eco_inst {name master pins register} {
  global block new_cells new_flops changed_nets
  if {$register ne ""} {
    set name [string map {[ \\[ ] \\]} $register]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    [$inst findITerm $pin] connect $net
    lappend changed_nets $net_name
  }
  lappend new_cells $inst
  if {$register ne ""} {
    lappend new_flops $inst
  }
}

proc eco_rewire {name pin net_name} {
  global block changed_nets
  set iterm [[$block findInst $name] findITerm $pin]
  lappend changed_nets [[$iterm getNet] getName] $net_name
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
}

proc eco_remove {name} {
  global block changed_nets removed_cells
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend changed_nets [[$iterm getNet] getName]
    }
  }
  lappend removed_cells [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

source $::env(ECO_PATCH)

# Nets that lost every pin go with their wires
set kept_nets {}
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend kept_nets $name
  }
}
set changed_nets $kept_nets
global_connect
note "patch: [llength $new_cells] cells added ([llength $new_flops] flops), [llength $removed_cells] removed"

# ============================================================================
# Places of the new cells
# ============================================================================

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new flop starts at the middle of its unit's registers, so that the
# pass-end flops sit beside their walkers.
set start [dict create]
foreach flop $new_flops {
  set scope [string range [$flop getName] 0 [string last . [$flop getName]]]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_flops
        && [string first $scope [$inst getName]] == 0} {
      lassign [center $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  dict set start [$flop getName] [list [expr {round([average $xs])}] [expr {round([average $ys])}]]
}

# Each logic cell moves to the middle of the cells that it connects to, over
# nets of up to 16 pins, and the moves are repeated until they settle.
set place [dict create]
foreach inst $new_cells {
  if {[dict exists $start [$inst getName]]} {
    dict set place [$inst getName] [dict get $start [$inst getName]]
  } else {
    dict set place [$inst getName] {}
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $start [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $place [$neighbour getName]]} {
          set point [dict get $place [$neighbour getName]]
        } else {
          set point [center $neighbour]
        }
        if {$point ne {}} {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
    }
    if {$xs ne {}} {
      dict set place [$inst getName] [list [expr {round([average $xs])}] [expr {round([average $ys])}]]
    }
  }
}
foreach inst $new_cells {
  set point [dict get $place [$inst getName]]
  if {$point eq {}} {
    error "eco: no place for [$inst getName]"
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Clock
# ============================================================================

# Each new flop takes the nearest ungated leaf whose arrival lies within the
# window of the partitions' mean, so that the flop adds nothing to the skew
# between the top and the partitions.
foreach flop $new_flops {
  lassign [dict get $place [$flop getName]] x y
  set best ""
  foreach {name arrival} $leaves {
    if {abs($arrival - $partition_mean) > $eco_leaf_window} {
      continue
    }
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [center [$iterm getInst]] leaf_x leaf_y
      }
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $name $distance $arrival]
    }
  }
  if {$best eq ""} {
    error "eco: no ungated leaf within $eco_leaf_window ps of the partitions' mean"
  }
  lassign $best name distance arrival
  [$flop findITerm CLK] connect [$block findNet $name]
  lappend changed_nets $name
  note [format "clock: %-40s on %-28s %6.1f um away, leaf at %.1f ps (mean %+.1f)" [$flop getName] $name \
    [expr {double($distance) / $micron}] $arrival [expr {$arrival - $partition_mean}]]
}

# ============================================================================
# Scan
# ============================================================================

# The scan pin that a net reaches through buffers and inverters alone: a
# flop's SI, or the gate in front of a scan output. Hold repair may have put
# buffers between two flops of a chain.
proc scan_successor {net} {
  set queue [list $net]
  for {set step 0} {$queue ne {} && $step < 400} {incr step} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_gate_* [$inst getName]]} {
        return $iterm
      }
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc chain_of {port} {
  global block
  set members {}
  set iterm [scan_successor [[$block findBTerm $port] getNet]]
  while {$iterm ne "" && [[$iterm getMTerm] getName] eq "SI"} {
    lappend members [$iterm getInst]
    set iterm [scan_successor [[[$iterm getInst] findITerm QN] getNet]]
  }
  if {$iterm eq ""} {
    error "eco: chain from $port does not reach its scan output"
  }
  return $members
}

set chains [dict create]
for {set chain $scan_first} {$chain < $scan_first + $scan_chains} {incr chain} {
  dict set chains $chain [chain_of "scan_in\[$chain\]"]
}
note "scan: chains of [join [lmap {chain members} $chains {llength $members}] { }] flops before the patch"

# The shortest chains take the new flops first, so that the longest grows
# least. Each flop goes in behind the nearest flop of those chains, in front
# of that flop's successor, after any hold buffers between the two. A
# synchronizer's first stage keeps its second stage behind it.
foreach flop [lsort -command {apply {{a b} {
    expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $new_flops] {
  set length [tcl::mathfunc::min {*}[lmap {chain members} $chains {llength $members}]]
  lassign [center $flop] x y
  set best ""
  dict for {chain members} $chains {
    if {[llength $members] != $length} {
      continue
    }
    foreach member $members {
      if {[string match $sync_first_stage [$member getName]]} {
        continue
      }
      set successor [scan_successor [[$member findITerm QN] getNet]]
      if {[dict exists $upper_nets [[$successor getNet] getName]]
          || [dict exists $upper_nets [[[$member findITerm SE] getNet] getName]]} {
        continue
      }
      lassign [center $member] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $chain $member $distance]
      }
    }
  }
  lassign $best chain before distance
  set members [dict get $chains $chain]
  set at [lsearch -exact $members $before]

  set successor [scan_successor [[$before findITerm QN] getNet]]
  set scan_net [$successor getNet]
  set flop_out [[$flop findITerm QN] getNet]
  $successor disconnect
  $successor connect $flop_out
  [$flop findITerm SI] connect $scan_net
  [$flop findITerm SE] connect [[$before findITerm SE] getNet]
  lappend changed_nets [$scan_net getName] [$flop_out getName] [[[$before findITerm SE] getNet] getName]
  dict set chains $chain [linsert $members [expr {$at + 1}] $flop]
  note [format "scan: %-40s in chain %d behind %s" [$flop getName] $chain [$before getName]]
}

# Every chain must still run from its input to its output
dict for {chain members} $chains {
  if {[chain_of "scan_in\[$chain\]"] ne $members} {
    error "eco: chain $chain does not trace as stitched"
  }
}

set report [open $level_dir/reports/scan_chains.rpt w]
puts $report [format "%-6s %-6s  %-36s %s" chain flops first last]
dict for {chain members} $chains {
  puts $report [format "%-6d %-6d  %-36s %s" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

# Order of every top chain from scan_in to scan_out, for the hand-off
set report [open $level_dir/reports/scan_chain_order.txt w]
puts $report "# chain position flop, from scan_in to scan_out; scan flops hold their state inverted on QN"
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    puts $report [format "%-3d %4d %s" $chain [incr position] [string map {\\ {}} [$member getName]]]
  }
}
close $report

# ============================================================================
# Legal places
# ============================================================================

# New cells keep off the lowest wires of nets that reach M7, since those
# wires stay where they are and a cell beneath them would short to them.
set fences {}
foreach name [dict keys $upper_nets] {
  set net [$block findNet $name]
  if {[lsearch -exact $changed_nets $name] >= 0} {
    continue
  }
  set itr [odb::dbWireShapeItr]
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] <= 2} {
      lappend fences [odb::dbBlockage_create $block [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
note "placement: [llength $fences] blockages under the low wires of nets that reach M7"

# Every cell of the release is locked, so that only new cells move.
set released {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend released $inst
  }
}
detailed_placement
foreach inst $released {
  $inst setPlacementStatus PLACED
}
foreach fence $fences {
  odb::dbBlockage_destroy $fence
}
check_placement -verbose

set moved 0
foreach inst $new_cells {
  lassign [dict get $place [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
note [format "placement: new cells legalized, largest move %.2f um" [expr {double($moved) / $micron}]]

# ============================================================================
# Checkpoint
# ============================================================================

set upper_changed [lmap name [lsort -unique $changed_nets] {
  expr {[dict exists $upper_nets $name] ? $name : [continue]}
}]
if {$upper_changed ne {}} {
  error "eco: changed nets reach M7, which the frozen layers keep: [join $upper_changed { }]"
}

set listing [open $level_dir/reports/eco_nets.txt w]
puts $listing [join [lsort -unique $changed_nets] "\n"]
close $listing

set listing [open $level_dir/reports/eco_cells.txt w]
puts $listing [join [lmap inst $new_cells {$inst getName}] "\n"]
close $listing

set listing [open $level_dir/reports/eco_removed.txt w]
foreach item $removed_cells {
  puts $listing [join $item " "]
}
close $listing

note "nets to route again: [llength [lsort -unique $changed_nets]]"
close $log
write_db $::env(STAGE_OUT)

# Parasitics before the route, for the skew check: the release's wires as
# extracted, and none yet on the new branches
extract_for_timing $rules
write_spef [file rootname $::env(STAGE_OUT)].spef
