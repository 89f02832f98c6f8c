# ----------------------------------------------------------------------------
# eco_route_nets.tcl  Routing of the changed nets alone
# ----------------------------------------------------------------------------

set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set platform  $::env(FLOW_HOME)/platforms/asap7

source flow/$level.tcl
set_thread_count $threads
source $::env(LAYOUT_HOOKS)
source $::env(ECO_HOOKS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ============================================================================
# Held wires
# ============================================================================

# Wires on M1 to M3 over a new cell may move, so that the router can reach
# its pins, unless their net reaches M7 or above. The frozen upper layers
# keep their wires, and the patch placed no new cell under them. A metal-only
# ECO on placed spares sets ECO_FREE_NEAR to 0 and holds every other wire.
set free_near [expr {![info exists ::env(ECO_FREE_NEAR)] || $::env(ECO_FREE_NEAR)}]
set micron [$block getDbUnitsPerMicron]
set margin [expr {round(0.2 * $micron)}]
set bin    [expr {5 * $micron}]
set near [dict create]
set listing [open $::env(CELLS_IN)]
foreach name [split [string trim [read $listing]] "\n"] {
  set box [[$block findInst $name] getBBox]
  for {set x [expr {([$box xMin] - $margin) / $bin}]} {$x <= ([$box xMax] + $margin) / $bin} {incr x} {
    for {set y [expr {([$box yMin] - $margin) / $bin}]} {$y <= ([$box yMax] + $margin) / $bin} {incr y} {
      dict lappend near "$x,$y" [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
}
close $listing

proc near_new_cell {shape} {
  global near bin
  for {set x [expr {[$shape xMin] / $bin}]} {$x <= [$shape xMax] / $bin} {incr x} {
    for {set y [expr {[$shape yMin] / $bin}]} {$y <= [$shape yMax] / $bin} {incr y} {
      if {![dict exists $near "$x,$y"]} {
        continue
      }
      foreach box [dict get $near "$x,$y"] {
        lassign $box x1 y1 x2 y2
        if {[$shape xMax] >= $x1 && [$shape xMin] <= $x2 && [$shape yMax] >= $y1 && [$shape yMin] <= $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

# Every other net that keeps its wires becomes special, with its shapes as
# special wires, so that the router takes them as fixed and moves none of
# them.
set shape [odb::dbShape]
set held 0
set freed {}
set to_route {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {![$net isSpecial]} {
      lappend to_route $net
    }
    continue
  }
  set upper 0
  set close 0
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set layer [[$shape getTechVia] getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] >= 7} {
      set upper 1
      break
    }
    if {$free_near && !$close && [$layer getRoutingLevel] <= 3 && [near_new_cell $shape]} {
      set close 1
    }
  }
  if {$close && !$upper} {
    lappend freed $net
    lappend to_route $net
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set extent [$via getBBox]
      set origin_x [expr {[$shape xMin] - [$extent xMin]}]
      set origin_y [expr {[$shape yMin] - [$extent yMin]}]
      foreach box [$via getBoxes] {
        odb::dbSBox_create $special [$box getTechLayer] [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
          [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}] NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as special wires, [llength $freed] freed beside new cells, [llength $to_route] nets to route"
set listing [open $::env(NETS_OUT) w]
puts $listing [join [lmap net $to_route {$net getName}] "\n"]
close $listing

# ============================================================================
# Route
# ============================================================================

# Release 1.2 routed on M2 to M6. The metal-only ECO keeps to the layers
# that it may change (ECO_LAYERS, M2 to M5, with V1 down to the pins).
set layers {M2 M6}
if {[info exists ::env(ECO_LAYERS)]} {
  set layers $::env(ECO_LAYERS)
}
route_nets_on $to_route {*}$layers
global_route -congestion_iterations 50 -allow_congestion
set drc_report [file rootname $::env(DEF_OUT)]_drc.rpt
route_changed_nets $drc_report

set markers 0
if {[file exists $drc_report]} {
  set listing [open $drc_report]
  set markers [regexp -all -line {^violation type:} [read $listing]]
  close $listing
}
if {$markers > 0} {
  error "eco route: $markers router violations are left"
}

write_def $::env(DEF_OUT)
