# ----------------------------------------------------------------------------
# snoop_paths.tcl  Snoop port paths into the S0 gate register
# ----------------------------------------------------------------------------

set level     scrb_subch
set platform  $::env(FLOW_HOME)/platforms/asap7
set mode      $::env(SNOOP_MODE)
set out_file  $::env(SNOOP_REPORT)

source flow/$level.tcl
set_thread_count $threads

if {$mode ni {func view}} {
  puts "snoop: SNOOP_MODE is func or view, not $mode"
  exit 2
}

# ============================================================================
# Kit views, slow corner
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                 SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt SS]
  }
}
foreach lib $block_libs {
  read_liberty $lib
}

# ============================================================================
# Design
# ============================================================================

# A routed partition comes as DEF with its parasitics and propagated tree.
# A synthesized netlist has neither, so its clock stays ideal and its wires
# are left out.
if {[info exists ::env(SNOOP_NETLIST)]} {
  read_verilog $::env(SNOOP_NETLIST)
  link_design $level
  set placed 0
  set source_name $::env(SNOOP_NETLIST)
} else {
  read_def $::env(SNOOP_LAYOUT)/final.def
  read_spef $::env(SNOOP_LAYOUT)/final.spef
  set placed 1
  set ::clock_tree_built 1
  set source_name $::env(SNOOP_LAYOUT)
}

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ============================================================================
# Constraints
# ============================================================================

# The view mode reads the functional SDC without its driving cells and
# without the scan enable's case, as the partition's timing views do.
set sdc_in constraints/${level}_func.sdc
if {[info exists ::env(SNOOP_SDC)]} {
  set sdc_in $::env(SNOOP_SDC)
}
if {$mode eq "view"} {
  set channel [open $sdc_in]
  set kept [lsearch -all -inline -not -regexp [split [read $channel] "\n"] \
    {^\s*(set_driving_cell\s|set_case_analysis\s.*scan_en)}]
  close $channel
  set sdc_used [file rootname $out_file].sdc
  set channel [open $sdc_used w]
  puts $channel [join $kept "\n"]
  close $channel
} else {
  set sdc_used $sdc_in
}
read_sdc $sdc_used

# ============================================================================
# Gate register and its fan-in cone
# ============================================================================

set register_name {u_wbq.snoop_gate$_SDFF_PP0_}
set register [get_cells -quiet $register_name]
if {[llength $register] != 1} {
  puts "snoop: $register_name not found in $source_name"
  exit 2
}
set data_pin  [get_pins $register_name/D]
set clock_pin [get_pins $register_name/CLK]
set register_inst [sta::sta_to_db_inst $register]

# Fan-in cone up to ports and registers
set cone {}
set sources {}
set ports_reached {}
set seen {}
set queue [list [[$register_inst findITerm D] getNet]]
while {$queue ne {}} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports_reached [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend sources $inst
      continue
    }
    lappend cone $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}

# What-if: each cell of the cone off the threshold given is swapped to its
# twin there before timing, in this session only. Masters that match
# SNOOP_CONE_KEEP are left as they are.
set cone_vt ""
if {[info exists ::env(SNOOP_CONE_VT)]} {
  set cone_vt $::env(SNOOP_CONE_VT)
}
set cone_keep ""
if {[info exists ::env(SNOOP_CONE_KEEP)]} {
  set cone_keep $::env(SNOOP_CONE_KEEP)
}
set swapped 0
if {$cone_vt ne ""} {
  foreach inst $cone {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem vt] || $vt eq $cone_vt
        || ($cone_keep ne "" && [string match $cone_keep $master])} {
      continue
    }
    set twin [get_lib_cells -quiet */$stem$cone_vt]
    if {$twin ne ""} {
      replace_cell [get_cells [$inst getName]] [lindex $twin 0]
      incr swapped
    }
  }
}

# ============================================================================
# Paths from each snoop port
# ============================================================================

proc in_ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

set ports [list snp_valid]
for {set bit 0} {$bit < 34} {incr bit} {
  lappend ports "snp_addr\[$bit\]"
}

# port edge -> slack delay setup latency required logic buffers cells
set paths {}
set worst_slack 1e9
foreach port $ports {
  foreach edge {rise fall} {
    set found [find_timing_paths -path_delay max -${edge}_from [get_ports $port] -to $data_pin]
    if {$found eq ""} {
      continue
    }
    set path_end [lindex $found 0]
    set points [get_property $path_end points]
    set first [get_property [lindex $points 0] arrival]
    set last  [get_property [lindex $points end] arrival]
    set cells {}
    set logic 0
    set buffers 0
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      lappend cells [list [get_full_name $cell] $master]
      if {[string match BUF* $master]} {
        incr buffers
      } else {
        incr logic
      }
    }
    set slack   [in_ps [$path_end slack]]
    set setup   [in_ps [$path_end margin]]
    set latency [in_ps [$path_end target_clk_delay]]
    set delay   [expr {$last - $first}]
    dict set paths $port $edge [list $slack $delay $setup $latency \
      [expr {$delay + $setup - $latency}] $logic $buffers $cells]
    if {$slack < $worst_slack} {
      set worst_slack $slack
      set worst [list $port $edge]
    }
  }
}

if {![info exists worst]} {
  puts "snoop: no timed path from the snoop ports to $register_name/D"
  exit 2
}

# ============================================================================
# Requirement against the view
# ============================================================================

# A view's setup at each snoop pin is read at its first clock and data
# transitions, both 0 ps, as in the view mode.
set view {}
if {[info exists ::env(SNOOP_VIEW)]} {
  set channel [open $::env(SNOOP_VIEW)]
  set pin ""
  set setup_group 0
  set constraint ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set setup_group 0
    } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
      set setup_group [expr {$type eq "setup_rising"}]
    } elseif {$setup_group && [regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
      set constraint $edge
    } elseif {$setup_group && $constraint ne "" && [regexp {values\("(-?[0-9.]+)} $line -> value]} {
      if {[string match snp_* $pin]} {
        dict set view $pin $constraint $value
      }
      set constraint ""
    }
  }
  close $channel
}

set misses 0
set largest_off 0.0
set tolerance 1.0

# ============================================================================
# Clock at the gate register
# ============================================================================

with_output_to_variable arrival_text [list report_arrival $clock_pin]
regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $arrival_text -> clock_early clock_late
set mean_arrival [mean_clock_arrival clk]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {from to} {
  global micron
  return [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) / $micron}]
}

proc middle {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
               [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
}

proc microns {point} {
  global micron
  return [format "(%.1f, %.1f)" [expr {[lindex $point 0] / $micron}] [expr {[lindex $point 1] / $micron}]]
}

# Clock drivers back to the port
set tree {}
set net [[$register_inst findITerm CLK] getNet]
while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength $tree] < 20} {
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {$driver eq ""} {
    break
  }
  lappend tree [list $driver $sinks]
  set next "NULL"
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
      set next [$iterm getNet]
    }
  }
  set net $next
}

# ============================================================================
# Report
# ============================================================================

set report [open $out_file w]
puts $report "snoop paths: $source_name, SS, $mode mode, SDC $sdc_used"
if {$cone_vt ne ""} {
  puts $report "what-if: $swapped cells of the compare's cone swapped to threshold $cone_vt"
}
puts $report ""

puts $report "Per port, worst path to $register_name/D (ps)"
puts $report [format "%-14s %-5s %8s %8s %7s %8s %8s %6s %5s  %s" \
  port edge slack delay setup latency required logic bufs view]
foreach port $ports {
  foreach edge {rise fall} {
    if {![dict exists $paths $port $edge]} {
      puts $report [format "%-14s %-5s  no path" $port $edge]
      continue
    }
    lassign [dict get $paths $port $edge] slack delay setup latency required logic buffers cells
    set view_text ""
    if {[dict exists $view $port $edge]} {
      set view_value [dict get $view $port $edge]
      set view_text [format "%.1f" $view_value]
      set largest_off [expr {max($largest_off, abs($view_value - $required))}]
      if {abs($view_value - $required) > $tolerance} {
        append view_text " MISS"
        incr misses
      }
    } elseif {[info exists ::env(SNOOP_VIEW)]} {
      set view_text "absent MISS"
      incr misses
    }
    puts $report [format "%-14s %-5s %8.1f %8.1f %7.1f %8.1f %8.1f %6d %5d  %s" \
      $port $edge $slack $delay $setup $latency $required $logic $buffers $view_text]
  }
}
puts $report ""

lassign $worst worst_port worst_edge
lassign [dict get $paths $worst_port $worst_edge] slack delay setup latency required logic buffers cells
puts $report "Worst path"
puts $report [format "  %-26s %s %s" port $worst_port $worst_edge]
puts $report [format "  %-26s %.1f ps" slack $slack]
puts $report [format "  %-26s %.1f ps" "delay, pin to D" $delay]
puts $report [format "  %-26s %.1f ps" "library setup" $setup]
puts $report [format "  %-26s %.1f ps" "capture clock latency" $latency]
puts $report [format "  %-26s %.1f ps" "required at the pin" $required]
puts $report [format "  %-26s %d logic, %d buffers" cells $logic $buffers]
puts $report ""

puts $report "Compare cone of $register_name/D"
set masters {}
set thresholds {}
foreach inst $cone {
  set master [[$inst getMaster] getName]
  dict incr masters [regsub {_ASAP7_75t_.*$} $master {}]
  regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt
  dict incr thresholds $vt
}
puts $report [format "  %-26s %d" cells [llength $cone]]
puts $report [format "  %-26s %s" "by function" [lsort -stride 2 -index 0 $masters]]
puts $report [format "  %-26s %s" "by threshold" [lsort -stride 2 -index 0 $thresholds]]
with_output_to_variable power_text [list report_power -instances [get_cells [lmap inst $cone {$inst getName}]] -digits 6]
set leakage 0.0
foreach line [split $power_text "\n"] {
  if {[llength $line] == 5 && [string is double -strict [lindex $line 2]]} {
    set leakage [expr {$leakage + [lindex $line 2]}]
  }
}
puts $report [format "  %-26s %.2f nW" "leakage at SS" [expr {$leakage * 1e9}]]
puts $report [format "  %-26s %d" "registers feeding it" [llength $sources]]
puts $report [format "  %-26s %d" "ports feeding it" [llength [lsort -unique $ports_reached]]]
puts $report ""

puts $report "Clock at the gate register"
puts $report [format "  %-26s %.1f ps" "early arrival" $clock_early]
puts $report [format "  %-26s %.1f ps" "late arrival" $clock_late]
puts $report [format "  %-26s %.1f ps" "registers' mean arrival" $mean_arrival]
puts $report [format "  %-26s %+.1f ps" "middle against the mean" [expr {($clock_early + $clock_late) / 2.0 - $mean_arrival}]]
if {$placed} {
  set register_at [center [$register_inst getBBox]]
  puts $report "  drivers from the register back to the clock port"
  set previous $register_at
  foreach stage $tree {
    lassign $stage driver sinks
    set at [center [$driver getBBox]]
    puts $report [format "    %-28s %-22s %3d sinks  at %-16s %6.1f um on" \
      [$driver getName] [[$driver getMaster] getName] $sinks [microns $at] [distance $at $previous]]
    set previous $at
  }
  set gates [llength [lsearch -all -inline [lmap stage $tree {[[lindex $stage 0] getMaster] getName}] ICG*]]
  puts $report [format "  %-26s %d" "clock gates on the way" $gates]
  puts $report ""

  # ==========================================================================
  # Placement
  # ==========================================================================

  puts $report "Placement"
  set die [$block getDieArea]
  puts $report [format "  %-26s %.1f x %.1f um" die [expr {[$die dx] / double($micron)}] [expr {[$die dy] / double($micron)}]]
  set pin_points {}
  foreach port $ports {
    lappend pin_points [center [[$block findBTerm $port] getBBox]]
  }
  set xs [lmap point $pin_points {lindex $point 0}]
  set ys [lmap point $pin_points {lindex $point 1}]
  puts $report [format "  %-26s x %.1f to %.1f um, y %.1f to %.1f um" "snoop pins" \
    [expr {[tcl::mathfunc::min {*}$xs] / $micron}] [expr {[tcl::mathfunc::max {*}$xs] / $micron}] \
    [expr {[tcl::mathfunc::min {*}$ys] / $micron}] [expr {[tcl::mathfunc::max {*}$ys] / $micron}]]
  set pin_mean [middle $pin_points]
  puts $report [format "  %-26s %s" "gate register" [microns $register_at]]
  puts $report [format "  %-26s %.1f um" "register to pins' middle" [distance $register_at $pin_mean]]

  set cone_points [lmap inst $cone {center [$inst getBBox]}]
  set cone_mean [middle $cone_points]
  set spread [lmap point $cone_points {distance $point $cone_mean}]
  puts $report [format "  %-26s %s, mean %.1f um and at most %.1f um from it" "cone's middle" \
    [microns $cone_mean] [expr {[tcl::mathop::+ {*}$spread] / [llength $spread]}] [tcl::mathfunc::max {*}$spread]]
  puts $report [format "  %-26s %.1f um" "cone to pins' middle" [distance $cone_mean $pin_mean]]
  puts $report [format "  %-26s %.1f um" "cone to register" [distance $cone_mean $register_at]]
  if {[llength $sources]} {
    set source_mean [middle [lmap inst $sources {center [$inst getBBox]}]]
    puts $report [format "  %-26s %s, %.1f um from the cone's middle" "feeding registers' middle" \
      [microns $source_mean] [distance $source_mean $cone_mean]]
  }

  puts $report "  worst path, cell by cell"
  set previous [center [[$block findBTerm $worst_port] getBBox]]
  set length 0.0
  puts $report [format "    %-32s %-22s at %-16s" $worst_port port [microns $previous]]
  foreach entry $cells {
    lassign $entry name master
    set at [center [[$block findInst $name] getBBox]]
    set step [distance $at $previous]
    set length [expr {$length + $step}]
    puts $report [format "    %-32s %-22s at %-16s %6.1f um on" $name $master [microns $at] $step]
    set previous $at
  }
  set step [distance $register_at $previous]
  set length [expr {$length + $step}]
  puts $report [format "    %-32s %-22s at %-16s %6.1f um on" $register_name D [microns $register_at] $step]
  puts $report [format "  %-26s %.1f um" "path length, cell to cell" $length]
  puts $report [format "  %-26s %.1f um" "pin to register, direct" \
    [distance [center [[$block findBTerm $worst_port] getBBox]] $register_at]]
}
puts $report ""

if {[info exists ::env(SNOOP_VIEW)]} {
  puts $report [format "View %s: %d of %d requirements more than %.1f ps off, largest difference %.2f ps" \
    $::env(SNOOP_VIEW) $misses [expr {2 * [llength $ports]}] $tolerance $largest_off]
  puts $report ""
}
close $report

report_checks -path_delay max -from [get_ports $worst_port] -to $data_pin -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $out_file
report_checks -path_delay max -from [get_ports snp_valid] -to $data_pin -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $out_file

# ============================================================================
# Verdict
# ============================================================================

set line [format "snoop %s: worst %s %s, slack %.1f ps, required %.1f ps, %d logic cells, latency %.1f ps" \
  $mode $worst_port $worst_edge $slack $required $logic $latency]
if {$misses} {
  puts "MISS  $line; $misses view requirements off by more than $tolerance ps"
  exit 1
}
puts "ok    $line"
exit 0
