# ----------------------------------------------------------------------------
# check_spares.tcl  Spare cells of a final database against their list
# ----------------------------------------------------------------------------

set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set platform  $::env(FLOW_HOME)/platforms/asap7

source flow/$level.tcl
source flow/spare_list.tcl
set_thread_count 1

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
read_db $::env(STAGE_IN)

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set misses 0
proc miss {text} {
  global misses
  puts "MISS  $text"
  incr misses
}
proc pass {text} {
  puts "ok    $text"
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

set list_path [spare_list_path]
set rows [read_spare_list $list_path]
puts "check_spares: $level, [file tail $::env(STAGE_IN)] against $list_path"

# ============================================================================
# Cells, sizes and dont_touch
# ============================================================================

set faults [spare_faults $rows]
foreach fault [lrange $faults 0 9] {
  miss "spare $fault"
}
if {[llength $faults] > 10} {
  miss "spares: [expr {[llength $faults] - 10}] more faults"
}
if {$faults eq {}} {
  pass "spares: all [llength $rows] listed cells in place, of their listed size, dont_touch on every gate and tie cell and on no flop"
}

set listed [lmap row $rows {dict get $row instance}]
set unlisted {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getName] ni $listed} {
    lappend unlisted [$inst getName]
  }
}
if {$unlisted ne {}} {
  miss "spares: [llength $unlisted] in the database but not in the list ([join [lrange $unlisted 0 4] { }])"
}

# ============================================================================
# Ties
# ============================================================================

# Every input of a gate, and the flop's data input, stays on the tie net of
# its cluster, which keeps dont_touch, but for the spares that an ECO's edit
# list uses, which must have the pins it gives.
set used [spare_edits]
if {[dict size $used] > 0} {
  set faults [spare_edit_faults $used]
  foreach fault [lrange $faults 0 9] {
    miss "used spare $fault"
  }
  if {$faults eq {}} {
    pass "used: [dict size $used] spares on the nets that [file tail $::env(ECO_EDITS)] gives"
  }
}
set loose {}
foreach row $rows {
  set inst [$block findInst [dict get $row instance]]
  if {$inst eq "NULL" || [dict get $row kind] eq "tie" || [dict exists $used [dict get $row instance]]} {
    continue
  }
  set net [$block findNet [dict get $row tie_net]]
  if {$net eq "NULL" || ![$net isDoNotTouch]} {
    lappend loose "[dict get $row tie_net] without dont_touch"
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || ([dict get $row kind] eq "flop" && $pin ne "D")} {
      continue
    }
    if {[$iterm getNet] ne $net} {
      lappend loose "[dict get $row instance]/$pin"
    }
  }
}
set loose [lsort -unique $loose]
if {$loose ne {}} {
  miss "ties: [llength $loose] spare inputs or tie nets off their ties ([join [lrange $loose 0 4] {, }])"
} else {
  pass "ties: every input of the [expr {[llength $rows] - [dict size $used]}] listed spares not in use on its cluster's tie net"
}

# ============================================================================
# Spare flops
# ============================================================================

set twins  [dict values $scan_flops]
set chains [scan_chain_order $twins]
set place [dict create]
# Positions count from 0 at scan_in, as in the chain order of the hand-off.
dict for {chain members} $chains {
  set position 0
  foreach inst $members {
    dict set place [$inst getName] [list $chain $position [llength $members]]
    incr position
  }
}

set flops 0
foreach row $rows {
  if {[dict get $row kind] ne "flop"} {
    continue
  }
  incr flops
  set name [dict get $row instance]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set buffers [clock_buffers_to [$inst findITerm CLK] clk]
  if {![dict exists $place $name]} {
    miss "flop $name: on no scan chain"
  } elseif {$buffers < 0} {
    miss "flop $name: clock not from the ungated tree of clk"
  } else {
    lassign [dict get $place $name] chain position length
    pass "flop $name: chain $chain, position $position of $length flops, clk through $buffers tree buffers, leaf [[[$inst findITerm CLK] getNet] getName]"
  }
}
if {$flops == 0} {
  miss "flops: none in the list"
}

# ============================================================================
# Reach
# ============================================================================

# Distance from each register to the middle of the nearest cluster, taken
# as the mean of its cells' centres
set sums [dict create]
foreach row $rows {
  set inst [$block findInst [dict get $row instance]]
  if {$inst eq "NULL"} {
    continue
  }
  lassign [center $inst] x y
  dict lappend sums [dict get $row cluster] [list $x $y]
}
set middles [lmap {cluster points} $sums {
  list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
       [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}]

set distances {}
set farthest ""
set farthest_distance -1
foreach inst [$block getInsts] {
  if {![level_register $inst]} {
    continue
  }
  lassign [center $inst] x y
  set nearest Inf
  foreach middle $middles {
    lassign $middle middle_x middle_y
    set nearest [expr {min($nearest, hypot($x - $middle_x, $y - $middle_y))}]
  }
  lappend distances $nearest
  if {$nearest > $farthest_distance} {
    set farthest [$inst getName]
    set farthest_distance $nearest
  }
}
if {$distances eq {}} {
  miss "reach: no registers found"
} else {
  set sorted [lsort -real $distances]
  set worst  [lindex $sorted end]
  set p95    [lindex $sorted [expr {int(ceil(0.95 * [llength $sorted])) - 1}]]
  set text [format "%d registers, %d clusters: nearest cluster at most %.1f um (%s), 95%% within %.1f um, bound %.1f um" \
    [llength $distances] [llength $middles] $worst $farthest $p95 $spare_reach]
  if {$worst > $spare_reach} {
    miss "reach: $text"
  } else {
    pass "reach: $text"
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {$misses} {
  puts "check_spares: $level: $misses misses"
  exit 1
}
puts "check_spares: $level: all spares as listed"
exit 0
