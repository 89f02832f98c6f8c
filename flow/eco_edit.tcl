# ----------------------------------------------------------------------------
# eco_edit.tcl  Edit list applied to the routed database
# ----------------------------------------------------------------------------

set clock_tree_built 1
source flow/open.tcl
source flow/spare_list.tcl

set block [ord::get_db_block]

# ============================================================================
# Edit list
# ============================================================================

# Spare master of each function
set masters {
  NAND2 NAND2x1_ASAP7_75t_R  NOR2 NOR2x1_ASAP7_75t_R  XOR2 XOR2x1_ASAP7_75t_R
  XNOR2 XNOR2x1_ASAP7_75t_R  INV INVx2_ASAP7_75t_R    BUF BUFx2_ASAP7_75t_R
  AOI21 AOI21x1_ASAP7_75t_R  OAI21 OAI21x1_ASAP7_75t_R AO22 AO22x1_ASAP7_75t_R
  SDFH SDFHx1_ASAP7_75t_R
}

set spares [dict create]
foreach row [read_spare_list [spare_list_path]] {
  dict set spares [dict get $row instance] $row
}

set changed_nets [dict create]
set used {}

proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    puts "eco edit: new net $name"
  }
  return $net
}

# A net with shapes on V5 or above keeps them, so no edit may touch it:
# its wires are cleared and routed again on M2 to M5.
proc upper_wires {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shape [odb::dbShape]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set level [[[$shape getTechVia] getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    if {$level >= 6} {
      return 1
    }
  }
  return 0
}

# A net with wires on V5 or above may lose a pin, and is then cut back to
# the rest of its wiring below M6 (scripts/def_trim.py), but never gains one.
set trims {}

proc box_of {term} {
  set box [$term getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_to {iterm net} {
  global changed_nets trims
  set old [$iterm getNet]
  if {[upper_wires $net]} {
    error "eco edit: [$net getName] has wires on V5 or above, which the ECO keeps, and would gain a pin"
  }
  if {$old ne "NULL" && [upper_wires $old]} {
    lappend trims [list [$old getName] cut {*}[box_of $iterm]]
  }
  if {$old ne "NULL"} {
    dict set changed_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed_nets [$net getName] 1
}

# A spare takes a function. Its dont_touch and that of its tie net are lifted
# for the edit and set again after it.
proc use_spare {name function connections line} {
  global masters spares used block
  if {![dict exists $spares $name]} {
    error "eco edit, line $line: $name is not on the spare list"
  }
  if {$name in $used} {
    error "eco edit, line $line: $name is used twice"
  }
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters $function]} {
    error "eco edit, line $line: $name is $master, not a $function"
  }
  set tie [$block findNet [dict get $spares $name tie_net]]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  foreach connection $connections {
    lassign [split $connection =] pin net_name
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco edit, line $line: $name has no pin $pin"
    }
    pin_to $iterm [net_named $net_name]
  }
  $inst setDoNotTouch $kept
  $tie setDoNotTouch 1
  lappend used $name
}

# An existing pin leaves one net for another
proc move_pin {name pin from to line} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco edit, line $line: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $from} {
    error "eco edit, line $line: $name/$pin is not on $from"
  }
  pin_to $iterm [net_named $to]
}

set listing [open $::env(ECO_EDITS)]
set number 0
set edits 0
while {[gets $listing line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {$words eq {}} {
    continue
  }
  switch -- [lindex $words 0] {
    use {
      use_spare [lindex $words 1] [lindex $words 2] [lrange $words 3 end] $number
    }
    move {
      move_pin {*}[lrange $words 1 4] $number
    }
    avoid {
      continue
    }
    default {
      error "eco edit, line $number: cannot read '$line'"
    }
  }
  incr edits
}
close $listing
puts "eco edit: $edits edits, [llength $used] spares used, [dict size $changed_nets] nets changed"

# ============================================================================
# Result
# ============================================================================

# Every net that gained or lost a pin is routed again, tie nets included,
# but for the nets with wires on V5 or above, which are cut back instead
set cut_nets [lsort -unique [lmap trim $trims {lindex $trim 0}]]
set report [open $level_dir/reports/eco_nets.txt w]
set routed {}
foreach name [lsort [dict keys $changed_nets]] {
  if {$name ni $cut_nets} {
    lappend routed $name
  }
}
puts $report [join $routed "\n"]
close $report

# Pins that a cut net keeps, so that no wire to them goes
set report [open $level_dir/reports/eco_trims.txt w]
foreach trim $trims {
  puts $report [join $trim " "]
}
foreach name $cut_nets {
  set net [$block findNet $name]
  foreach kept [$net getITerms] {
    puts $report [join [list $name keep {*}[box_of $kept]] " "]
  }
  foreach kept [$net getBTerms] {
    puts $report [join [list $name keep {*}[box_of $kept]] " "]
  }
}
close $report
puts "eco edit: [llength $cut_nets] nets with wires on V5 or above cut back at [llength $trims] pins"

set report [open $level_dir/reports/eco_cells.txt w]
puts $report [join [lsort $used] "\n"]
close $report

write_db $::env(STAGE_OUT)
