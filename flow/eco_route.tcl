# ----------------------------------------------------------------------------
# eco_route.tcl  Nets changed by the patch, cleared for routing
# ----------------------------------------------------------------------------

# The router moves neighbouring wires, the upper layers too, so the changed
# nets are routed in a session of their own (eco_route_nets.tcl) and spliced
# back into this layout's DEF. Here their old wires go, since pins were added
# to them or taken off.
set clock_tree_built 1
source flow/open.tcl

set block [ord::get_db_block]

set listing [open $::env(NETS_IN)]
set cleared 0
foreach name [split [string trim [read $listing]] "\n"] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
close $listing
puts "eco route: $cleared changed nets cleared of their wires"

write_def $::env(DEF_OUT)
