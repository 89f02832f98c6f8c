# ----------------------------------------------------------------------------
# flat_export.tcl  Netlist and estimated parasitics of one level
# ----------------------------------------------------------------------------

source flow/open.tcl

# Placed checkpoints carry no extraction, so the wires are estimated from
# the placement. The file leaves out clock nets, whose wires the timer then
# takes as ideal. A routed level gives its extracted SPEF instead.
estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)

# Taps and fill have no timing view and are left out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(EXPORT_NETLIST)
