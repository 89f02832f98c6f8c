# ----------------------------------------------------------------------------
# handoff_sdc.tcl  Port-referenced constraints for the read-back check
# ----------------------------------------------------------------------------

# A hard block's model has no registers of its own, so a port budget cannot
# count from their mean clock arrival there. Both sessions of the check count
# the budgets from the clock edge at the port instead, so that the model and
# flat timing see the same external delays. For the model, statements that
# name inner pins or the divided clock go too, because the model has neither.
proc port_sdc {source target model} {
  set channel [open $source]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel

  set kept {}
  foreach line [split $text "\n"] {
    if {$model && [regexp {get_pins|axi_outside} $line]} {
      continue
    }
    regsub -all {\[at_mean_arrival (\S+)\]} $line {[list -clock \1]} line
    lappend kept $line
  }

  set channel [open $target w]
  puts $channel [join $kept "\n"]
  close $channel
}
