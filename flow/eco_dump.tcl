# ----------------------------------------------------------------------------
# eco_dump.tcl  Connectivity and places of a netlist or database
# ----------------------------------------------------------------------------

# With STAGE_IN empty the netlist NETLIST is linked without places.
source flow/open.tcl

if {[ord::get_db_block] eq "NULL"} {
  read_verilog $::env(NETLIST)
  link_design $level
}

set block [ord::get_db_block]
set dump  [open $::env(DUMP_OUT) w]

# Ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $dump [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]]
}

# Instances and their pins, physical-only cells left out
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && [$master getType] ne "BLOCK" && ![string match CORE_* [$master getType]]} {
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set place [$inst getLocation]
  puts $dump [list inst [$inst getName] [$master getName] [$inst getPlacementStatus] {*}$place [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $dump [list pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]]
  }
}

# Nets with wire on M7 or above, which the frozen layers keep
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
    if {$layer ne "NULL" && [$layer getRoutingLevel] >= 7} {
      puts $dump [list upper [$net getName]]
      break
    }
  }
}

close $dump
