# ----------------------------------------------------------------------------
# route_global.tcl  Global routing, congestion and antenna check
# ----------------------------------------------------------------------------

set corners {SS FF}
set clock_tree_built 1
source flow/open.tcl
source flow/rules.tcl
source flow/spare_list.tcl

set block [ord::get_db_block]

# ============================================================================
# Clock trunk layers
# ============================================================================

set trunk_nets [clock_trunk_nets]
route_nets_on $trunk_nets {*}$clock_trunk
puts "clock trunk: [llength $trunk_nets] nets on [join $clock_trunk { and }]"

# ============================================================================
# Supply stacks at the clock roots
# ============================================================================

# The top keeps only every n-th stack from a rail up to its M7 straps (see
# pdn.tcl). A root clock buffer draws about 50 uA at one spot, and fed
# through one stack 1.4 um along its rail in a channel it read 1.04% of
# static drop against the 1.0% share. Each rail of a root buffer therefore
# gets the stacks of the nearest strap on either side, copied from a stack
# that the grid kept. The partition keeps every stack, so nothing is added
# there.
proc rail_stacks {net_name} {
  set block [ord::get_db_block]
  set stacks [dict create]
  set pieces [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set low [[$via getBottomLayer] getName]
        if {$low ni {M2 M3 M4 M5 M6}} {
          continue
        }
        set center [$box getViaXY]
        if {$low eq "M2"} {
          dict set stacks $center 1
        }
        dict lappend pieces $center [list via $via]
      } elseif {[$box getWireShapeType] eq "DRCFILL"} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend pieces [list $x $y] [list fill [$box getTechLayer] \
          [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
      }
    }
  }
  set result [dict create]
  foreach center [dict keys $stacks] {
    dict set result $center [dict get $pieces $center]
  }
  return $result
}

if {[info exists rail_stagger]} {
  set root_master [[ord::get_db] findMaster $clock_root]
  set roots [lmap inst [$block getInsts] {expr {[$inst getMaster] eq $root_master ? $inst : [continue]}}]
  set row_extents [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach y [list [$box yMin] [$box yMax]] {
      dict lappend row_extents $y [list [$box xMin] [$box xMax]]
    }
  }
  foreach net_name {VDD VSS} {
    set stacks  [rail_stacks $net_name]
    set columns [lsort -integer -unique [lmap center [dict keys $stacks] {lindex $center 0}]]
    set rails   [lsort -integer -unique [lmap center [dict keys $stacks] {lindex $center 1}]]
    set model   [lindex [dict keys $stacks] 0]
    set wire    [lindex [[$block findNet $net_name] getSWires] 0]
    set added 0
    foreach inst $roots {
      set box [$inst getBBox]
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach y [list [$box yMin] [$box yMax]] {
        if {$y ni $rails} {
          continue
        }
        set left  [lindex [lmap x $columns {expr {$x <= $middle ? $x : [continue]}}] end]
        set right [lindex [lmap x $columns {expr {$x > $middle ? $x : [continue]}}] 0]
        foreach x [list $left $right] {
          if {$x eq "" || [dict exists $stacks [list $x $y]]} {
            continue
          }
          set on_rail 0
          foreach extent [dict get $row_extents $y] {
            if {$x >= [lindex $extent 0] && $x <= [lindex $extent 1]} {
              set on_rail 1
            }
          }
          if {!$on_rail} {
            continue
          }
          foreach piece [dict get $stacks $model] {
            if {[lindex $piece 0] eq "via"} {
              odb::dbSBox_create $wire [lindex $piece 1] $x $y STRIPE
            } else {
              lassign $piece kind layer x1 y1 x2 y2
              odb::dbSBox_create $wire $layer [expr {$x + $x1}] [expr {$y + $y1}] \
                [expr {$x + $x2}] [expr {$y + $y2}] DRCFILL
            }
          }
          dict set stacks [list $x $y] [dict get $stacks $model]
          incr added
        }
      }
    }
    puts "clock roots: $net_name gets $added rail stacks at [llength $roots] root buffers"
  }
}

# ============================================================================
# Global route
# ============================================================================

# The router writes a congestion report only where routes overflow. An
# empty report stands for none, so that no old one is read.
set congestion_reports [list $level_dir/reports/congestion.rpt $level_dir/reports/congestion_repair.rpt]
file delete {*}$congestion_reports
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $level_dir/reports/congestion.rpt -verbose
if {![file exists $level_dir/reports/congestion.rpt]} {
  close [open $level_dir/reports/congestion.rpt w]
}

# ============================================================================
# Timing on global routes
# ============================================================================

estimate_parasitics -global_routing
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $groute_hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $level_dir/reports/congestion_repair.rpt
  if {![file exists $level_dir/reports/congestion_repair.rpt]} {
    close [open $level_dir/reports/congestion_repair.rpt w]
  }
  estimate_parasitics -global_routing
}

# ============================================================================
# Antennas
# ============================================================================

# The kit states no antenna rules and has no diode cell, so nothing is
# expected here. A violation stops the flow, so that a changed kit is seen.
set antenna_nets [check_antennas -report_file $level_dir/reports/antenna_global.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules on global routes"
}

# ============================================================================
# Reports
# ============================================================================

stage_report groute
path_report groute 20
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $level_dir/reports/groute_checks.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $level_dir/reports/groute_hold.rpt
report_clock_skew -setup > $level_dir/reports/groute_skew.rpt
report_clock_skew -hold >> $level_dir/reports/groute_skew.rpt

keep_spares
write_db $::env(STAGE_OUT)
