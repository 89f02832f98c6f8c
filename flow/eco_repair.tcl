# ----------------------------------------------------------------------------
# eco_repair.tcl  Timing repair of the patch on extracted wires
# ----------------------------------------------------------------------------

set corners {SS FF}
set clock_tree_built 1
source flow/open.tcl
source flow/rules.tcl

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules
set log   [open $level_dir/reports/eco_repair.rpt w]

# Hold margin on the patch's paths, as at the release's own ECO stage
set eco_repair_hold_margin 5.0

# Setup that the patch's own logic is repaired towards, where a new branch
# loads a path of the release
set eco_repair_setup_margin 35.0

proc note {text} {
  puts $::log $text
  puts $text
}

proc read_list {path} {
  set listing [open $path]
  set items [split [string trim [read $listing]] "\n"]
  close $listing
  return $items
}

# ============================================================================
# Changed logic only
# ============================================================================

# Repairs may size and buffer the new cells and the changed nets. Everything
# else is held as the release left it.
set new_cells [read_list $::env(CELLS_IN)]
set changed_nets [read_list $::env(NETS_IN)]
set held_cells 0
foreach inst [$block getInsts] {
  if {[$inst getName] ni $new_cells} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {[$net getName] ni $changed_nets} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
note "repair: $held_cells cells and $held_nets nets held, [llength $new_cells] cells and [llength $changed_nets] nets free"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ============================================================================
# Hold in every mode, setup in the functional mode
# ============================================================================

extract_for_timing $rules
foreach sdc [list $::env(SDC) constraints/${level}_shift.sdc constraints/${level}_capture.sdc] {
  read_mode_sdc $sdc
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
  note [format "%-28s before: setup %6.1f ps, hold %6.1f ps" [file tail $sdc] $setup $hold]
  if {$hold < $eco_repair_hold_margin} {
    repair_timing -hold -hold_margin $eco_repair_hold_margin
  }
  if {$sdc eq $::env(SDC) && $setup < $eco_repair_setup_margin} {
    repair_timing -setup -setup_margin $eco_repair_setup_margin
    note [format "%-28s after setup repair: setup %6.1f ps" [file tail $sdc] [expr {[sta::worst_slack_cmd max] * 1e12}]]
  }
}
read_mode_sdc $::env(SDC)

# ============================================================================
# Legal places for what the repair added or sized
# ============================================================================

set touched {}
set touched_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend touched $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend touched_nets [[$iterm getNet] getName]
      }
    }
  }
}
note "repair: [llength $touched] cells added or sized"

set released {}
foreach inst [$block getInsts] {
  if {$inst ni $touched && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend released $inst
  }
}
if {$touched ne {}} {
  remove_fillers
  detailed_placement
}
foreach inst $released {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

set listing [open $::env(CELLS_OUT) w]
puts $listing [join [lmap inst $touched {$inst getName}] "\n"]
close $listing
set listing [open $::env(NETS_OUT) w]
puts $listing [join [lsort -unique $touched_nets] "\n"]
close $listing

close $log
write_db $::env(STAGE_OUT)
