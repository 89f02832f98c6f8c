# ----------------------------------------------------------------------------
# handoff_flat.tcl  Flat port slack for the read-back check
# ----------------------------------------------------------------------------

source scripts/handoff_sdc.tcl

set mode     $::env(HANDOFF_MODE)
set work_dir $::env(HANDOFF_WORK)
set ::env(FLAT_SDC) $work_dir/flat_${mode}_$::env(FLAT_CORNER).sdc
port_sdc $::env(HANDOFF_SDC) $::env(FLAT_SDC) 0 $mode

source scripts/flat_design.tcl

# ============================================================================
# Slack of every port, group by group
# ============================================================================

set figures [dict create mode $mode clocks [expr {$clock_tree ? "propagated" : "ideal"}]]
foreach group [port_groups $mode] {
  lassign $group name patterns excluded
  set names [group_ports $patterns $excluded]
  if {[llength $names] == 0} {
    puts "MISS  flat $corner $mode: no port in group $name ($patterns)"
    exit 2
  }
  set slacks [dict create]
  foreach port $names {
    dict set slacks $port [port_slacks $port]
  }
  dict set figures groups $name $slacks

  set text [format "flat %s %s %s: %d ports" $corner $mode $name [llength $names]]
  foreach check {setup hold} index {0 1} {
    lassign [worst_slack $slacks $index] worst worst_port
    append text [expr {$worst eq "INF" ? ", $check untimed" : [format ", %s %.1f ps (%s)" $check $worst $worst_port]}]
  }
  puts $text
}

# ============================================================================
# Forwarded clock
# ============================================================================

# Latency at the pin at the constraints' load and at 5 fF, the transition
# there, and the mean arrival of the divided clock at the AXI registers,
# taken on the middle of each early and late arrival as for the port budgets.
if {[llength [get_clocks -quiet axi_clk_out]]} {
  set pin [get_ports axi_clk_out]
  set channel [open $::env(FLAT_SDC)]
  set constraints [read $channel]
  close $channel
  if {![regexp {set_load\s+(\S+)\s+\[get_ports axi_clk_out\]} $constraints -> load]} {
    puts "MISS  flat $corner $mode: the constraints set no load on axi_clk_out"
    exit 2
  }
  set latency [rise_latency axi_clk_out $pin]
  if {[llength $latency] != 2} {
    puts "MISS  flat $corner $mode: no arrival of axi_clk_out at its pin"
    exit 2
  }
  set transition [get_property $pin slew_max]

  set registers [dict create]
  dict for {scene pins} [::clock_arrival::sinks axi_clk] {
    dict for {clock_pin time} $pins {
      if {[string match u_axi.* [get_full_name $clock_pin]]} {
        dict set registers [get_full_name $clock_pin] $time
      }
    }
  }
  if {[dict size $registers] == 0} {
    puts "MISS  flat $corner $mode: axi_clk reaches no u_axi register"
    exit 2
  }
  set axi_mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
  set all_mean [mean_clock_arrival axi_clk]

  set_load 5 $pin
  set latency_5 [rise_latency axi_clk_out $pin]
  set transition_5 [get_property $pin slew_max]
  set step [expr {$load - 5.0}]

  set forwarded [dict create \
    load          $load \
    early         [format %.2f [lindex $latency 0]] \
    late          [format %.2f [lindex $latency 1]] \
    transition    [format %.2f $transition] \
    early_5       [format %.2f [lindex $latency_5 0]] \
    late_5        [format %.2f [lindex $latency_5 1]] \
    transition_5  [format %.2f $transition_5] \
    early_per_ff  [format %.3f [expr {([lindex $latency 0] - [lindex $latency_5 0]) / $step}]] \
    late_per_ff   [format %.3f [expr {([lindex $latency 1] - [lindex $latency_5 1]) / $step}]] \
    axi_mean      [format %.2f $axi_mean] \
    axi_registers [dict size $registers] \
    all_mean      [format %.2f $all_mean]]
  dict set figures forwarded $forwarded

  puts [format "flat %s %s axi_clk_out: latency %s to %s ps and transition %s ps at %s fF, %s to %s ps and %s ps at 5 fF (%s and %s ps per fF)" \
    $corner $mode {*}[lmap key {early late transition load early_5 late_5 transition_5 early_per_ff late_per_ff} {dict get $forwarded $key}]]
  puts [format "flat %s %s axi_clk: mean arrival %s ps at %d u_axi registers, %s ps at every axi_clk register" \
    $corner $mode {*}[lmap key {axi_mean axi_registers all_mean} {dict get $forwarded $key}]]
}

set channel [open $::env(HANDOFF_FIGURES) w]
puts $channel $figures
close $channel
exit 0
