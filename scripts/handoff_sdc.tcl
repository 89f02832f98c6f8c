# ----------------------------------------------------------------------------
# handoff_sdc.tcl  Constraints and port groups of the read-back check
# ----------------------------------------------------------------------------

# ============================================================================
# Port groups
# ============================================================================

# Each group is a name, the patterns of its ports and the patterns left out.
# scan_en is timed only in the capture mode, and the reset ports only there
# as ordinary inputs. The forwarded clock is a data output of the divider in
# the test modes, and a clock in the functional mode, where it is compared
# by its latency instead.
proc port_groups {mode} {
  set groups {
    {controller {mc*}            {mc*_snp_*}}
    {snoop      {mc*_snp_*}      {}}
    {axi        {s_axi_*}        {}}
    {irq        {irq}            {}}
  }
  switch -- $mode {
    func {
      lappend groups {scan {scan_in* scan_out*} {}}
    }
    capture {
      lappend groups {scan {scan_in* scan_out* scan_en} {}}
      lappend groups {axi_clk_out {axi_clk_out} {}}
      lappend groups {resets {rst_n axi_rst_n ref_rst_n} {}}
    }
    shift {
      lappend groups {scan {scan_in* scan_out*} {}}
      lappend groups {axi_clk_out {axi_clk_out} {}}
    }
    default {
      error "port_groups: no mode $mode"
    }
  }
  return $groups
}

# Port names of one group, sorted
proc group_ports {patterns excluded} {
  set names {}
  foreach port [get_ports -quiet $patterns] {
    set name [get_full_name $port]
    set out 0
    foreach pattern $excluded {
      if {[string match $pattern $name]} {
        set out 1
      }
    }
    if {!$out} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Setup and hold slack of a port in ps, untimed as INF
proc port_slacks {name} {
  set port [get_ports $name]
  set slacks {}
  foreach property {slack_max slack_min} {
    set value [get_property $port $property]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend slacks [format %.3f $value]
    } else {
      lappend slacks INF
    }
  }
  return $slacks
}

# Worst slack of a group and its port, from a dictionary of port slacks
# (index 0 for setup, 1 for hold)
proc worst_slack {slacks index} {
  set worst INF
  set worst_port ""
  dict for {port pair} $slacks {
    set slack [lindex $pair $index]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
      set worst_port $port
    }
  }
  list $worst $worst_port
}

# Early and late latency of a clock's rising edge at a pin, from the report
# of its arrivals
proc rise_latency {clock pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)" $text -> early late]} {
    return {}
  }
  list $early $late
}

# ============================================================================
# Port-referenced constraints
# ============================================================================

# A hard block's model has no registers of its own, so a port budget cannot
# count from their mean clock arrival there. Both sessions of the check count
# the budgets from the clock edge at the port instead, so that the model and
# flat timing see the same external delays.
#
# The functional model is written with scan_en free, so that scan_out keeps
# its arcs, and both sessions read the functional constraints in the same
# way. In the test modes scan_en is left as the constraints set it.
#
# For the model, statements that name inner pins go, because the model has
# none. The forwarded clock is then defined as the chip defines it, on the
# pin and divided from clk, and takes its latency from the model's arc from
# clk to axi_clk_out. The model relates the AXI and interrupt ports to clk,
# so their checks against the forwarded clock get two clk periods for setup
# and keep hold at the same edge, as the divided clock gives them.
proc port_sdc {source target model mode} {
  set channel [open $source]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel

  set kept {}
  set forwarded 0
  foreach line [split $text "\n"] {
    if {$mode eq "func" && [regexp {^\s*set_case_analysis\s.*scan_en} $line]} {
      continue
    }
    if {$model && [regexp {^\s*create_generated_clock\s.*-name axi_clk_out\s} $line]} {
      lappend kept "create_generated_clock -name axi_clk_out -source \[get_ports clk\] -divide_by 2 \[get_ports axi_clk_out\]"
      set forwarded 1
      continue
    }
    if {$model && [regexp {get_pins} $line]} {
      continue
    }
    regsub -all {\[at_mean_arrival (\S+)\]} $line {[list -clock \1]} line
    lappend kept $line
  }

  if {$forwarded} {
    lappend kept "" \
      "set_multicycle_path -setup -end   2 -from \[get_clocks axi_clk_out\] -to \[get_clocks clk\]" \
      "set_multicycle_path -hold  -end   1 -from \[get_clocks axi_clk_out\] -to \[get_clocks clk\]" \
      "set_multicycle_path -setup -start 2 -from \[get_clocks clk\] -to \[get_clocks axi_clk_out\]" \
      "set_multicycle_path -hold  -start 1 -from \[get_clocks clk\] -to \[get_clocks axi_clk_out\]"
  }

  set channel [open $target w]
  puts $channel [join $kept "\n"]
  close $channel
}
