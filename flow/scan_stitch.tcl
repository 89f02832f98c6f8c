# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placed location
# ----------------------------------------------------------------------------

source flow/open.tcl

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]

set twins [dict values $scan_flops]
set band  [expr {round(4 * 0.27 * $micron)}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order of instances in bands of four rows, from the north down
# when down is 1, else from the south up
proc serpentine {insts down} {
  global band
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    if {$down} {
      set row [expr {-$row}]
    }
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# ============================================================================
# Chain membership
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $twins} {
    lappend flops $inst
  }
}

# Equal vertical stripes of flops, one chain each. A chain runs down the
# west half of its stripe and back up the east half, so both ends are near
# the north edge where its scan ports are.
set by_x [lsort -integer -index 0 [lmap inst $flops {list [lindex [center $inst] 0] $inst}]]
set per_chain [expr {double([llength $by_x]) / $scan_chains}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {round($chain * $per_chain)}]
  set last  [expr {round(($chain + 1) * $per_chain) - 1}]
  set stripe [lmap item [lrange $by_x $first $last] {lindex $item 1}]
  set middle [expr {[llength $stripe] / 2}]
  lappend chains [concat [serpentine [lrange $stripe 0 [expr {$middle - 1}]] 1] \
                         [serpentine [lrange $stripe $middle end] 0]]
}

# ============================================================================
# Synchronizers
# ============================================================================

# A synchronizer's first stage feeds its second stage and nothing else, so
# the second stage follows it in the chain and no chain ends on it.
set first_stages {}
foreach inst $flops {
  if {[string match $sync_first_stage [$inst getName]]} {
    lappend first_stages $inst
  }
}
proc flop_behind {net depth} {
  global twins
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set inst [$sink getInst]
    set master [[$inst getMaster] getName]
    if {$master in $twins && [[$sink getMTerm] getName] eq "D"} {
      return $inst
    }
    if {$depth > 0 && [regexp {^(INV|BUF)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [flop_behind [$output getNet] [expr {$depth - 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

foreach first_stage $first_stages {
  set successor [flop_behind [output_net $first_stage QN] 3]
  if {$successor eq ""} {
    error "scan: no second stage behind [$first_stage getName]"
  }
  set chains [lmap chain $chains {lsearch -all -inline -not -exact $chain $successor}]
  set chains [lmap chain $chains {
    set at [lsearch -exact $chain $first_stage]
    expr {$at < 0 ? $chain : [linsert $chain [expr {$at + 1}] $successor]}
  }]
}

# ============================================================================
# Chain heads
# ============================================================================

# A chain must not start on a flop of another functional clock, because its
# scan input would then come from a port timed on clk. The first flop of the
# core domain moves to the head, with its second stage if it is a
# synchronizer's first stage.
if {[info exists chain_head_avoid]} {
  proc avoided_head {inst} {
    foreach pattern $::chain_head_avoid {
      if {[string match $pattern [$inst getName]]} {
        return 1
      }
    }
    return 0
  }
  set chains [lmap members $chains {
    set at 0
    while {$at < [llength $members] && [avoided_head [lindex $members $at]]} {
      incr at
    }
    if {$at > 0 && $at < [llength $members]} {
      set count [expr {[lindex $members $at] in $first_stages ? 2 : 1}]
      set head [lrange $members $at [expr {$at + $count - 1}]]
      set members [concat $head [lreplace $members $at [expr {$at + $count - 1}]]]
      puts "scan: chain head [[lindex $head 0] getName] ahead of $at flops of another clock"
    }
    set members
  }]
}

# ============================================================================
# Stitching
# ============================================================================

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return [$bterm getNet]
}

# The scan output is tied low in the RTL behind port buffers. The last flop
# takes the place of the tie at the first buffer's input.
proc tie_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          set upstream [tie_input [$input getNet]]
          return [expr {$upstream eq "" ? $input : $upstream}]
        }
      }
      return ""
    }
  }
  return ""
}

set report [open $level_dir/reports/scan_chains.rpt w]
puts $report [format "%-6s %-6s  %-36s %s" chain flops first last]
set chain $scan_first
foreach members $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  set out_net [port_net "scan_out\[$chain\]"]
  set input [tie_input $out_net]
  if {$input eq ""} {
    error "scan: scan_out\[$chain\] is not tied low behind buffers"
  }

  # The chain leaves through a gate that holds scan_out low while scan_en is
  # low, so that functional mode keeps the tie of the RTL.
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_${chain}_gated"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  [$gate findITerm Y] connect $gated
  $input connect $gated
  $gate setLocation {*}[[$input getInst] getLocation]
  $gate setPlacementStatus PLACED

  puts $report [format "%-6d %-6d  %-36s %s" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr chain
}
close $report

# ============================================================================
# Scan input buffers
# ============================================================================

# Each scan input reaches its chain through a buffer at the pin.
for {set chain $scan_first} {$chain < $scan_first + $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net   [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_in_buffer_$chain"]
  set inner [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set pin_box [$bterm getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * $micron}]
  $buffer setPlacementStatus PLACED
}

global_connect

# ============================================================================
# Scan enable tree
# ============================================================================

# Placement repair builds the tree; this records its buffers, depth and
# largest fan-out.
proc enable_tree {net depth} {
  global tree_buffers tree_depth tree_fanout
  set tree_depth  [expr {max($tree_depth, $depth)}]
  set tree_fanout [expr {max($tree_fanout, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      incr tree_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          enable_tree [$output getNet] [expr {$depth + 1}]
        }
      }
    }
  }
}
set tree_buffers 0
set tree_depth 0
set tree_fanout 0
enable_tree [[$block findBTerm scan_en] getNet] 0
set report [open $level_dir/reports/scan_enable.rpt w]
puts $report [format "%-22s %d" buffers $tree_buffers]
puts $report [format "%-22s %d" levels $tree_depth]
puts $report [format "%-22s %d" largest_net_pins $tree_fanout]
close $report

# ============================================================================
# Netlist for equivalence
# ============================================================================

write_verilog [file rootname $::env(STAGE_OUT)].v

stage_report stitch 1
path_report stitch 20
write_db $::env(STAGE_OUT)
