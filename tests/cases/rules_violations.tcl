# ----------------------------------------------------------------------------
# rules_violations.tcl  Partition database with one break of each rule
# ----------------------------------------------------------------------------

source flow/open.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# A net of a routed database keeps its wire, and the new path is appended.
set encoder [odb::dbWireEncoder]
proc add_wire {net} {
  global encoder
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
}

# ============================================================================
# Scan flop against its left neighbour
# ============================================================================

set moved ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set left ""
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMin] == [$box yMin] && [$other_box xMax] <= [$box xMin]
        && [$other_box xMax] > [$box xMin] - 2000
        && [[$other getMaster] getType] ne "CORE_SPACER"} {
      if {$left eq "" || [$other_box xMax] > [[$left getBBox] xMax]} {
        set left $other
      }
    }
  }
  if {$left ne ""} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - ([$box xMin] - [[$left getBBox] xMax])}] $y
    set moved [$inst getName]
    break
  }
}
puts "abutted $moved"

# ============================================================================
# Signal wire on the first reserved M6 track
# ============================================================================

set layer [$tech findLayer M6]
set track [lindex [[$block findTrackGrid $layer] getGridY] 0]
set net ""
foreach candidate [$block getNets] {
  if {[$candidate getSigType] eq "SIGNAL" && [llength [$candidate getITerms]] >= 2} {
    set net $candidate
    break
  }
}
add_wire $net
$encoder newPath $layer ROUTED
$encoder addPoint 20000 $track
$encoder addPoint 60000 $track
$encoder end
puts "reserved track wire on [$net getName]"

# ============================================================================
# Clock trunk run on M3
# ============================================================================

set clock [[$block findBTerm clk] getNet]
add_wire $clock
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint 200000 100000
$encoder addPoint 200000 140000
$encoder end
puts "trunk wire on M3 for [$clock getName]"

write_db $::env(STAGE_OUT)
