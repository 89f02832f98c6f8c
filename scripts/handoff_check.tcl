# ----------------------------------------------------------------------------
# handoff_check.tcl  Abstract and model read-back, one mode and corner
# ----------------------------------------------------------------------------

source scripts/handoff_sdc.tcl

set corner   $::env(HANDOFF_CORNER)
set mode     $::env(HANDOFF_MODE)
set work_dir $::env(HANDOFF_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

set inputs [dict create \
  lef     $::env(HANDOFF_LEF) \
  lib     $::env(HANDOFF_LIB) \
  def     $::env(HANDOFF_DEF) \
  sdc     $::env(HANDOFF_SDC) \
  figures $::env(HANDOFF_FIGURES)]
dict for {name path} $inputs {
  if {![file readable $path]} {
    puts "MISS  handoff $corner $mode: $name $path is missing"
    exit 2
  }
}

set misses 0
proc result {ok text} {
  global misses
  puts [format "%-6s%s" [expr {$ok ? "ok" : "MISS"}] $text]
  if {!$ok} {
    incr misses
  }
}

# ============================================================================
# Abstract and model
# ============================================================================

# The kit's buffers give the driving cell that the constraints name.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [dict get $inputs lef]
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
read_liberty [dict get $inputs lib]

set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "BLOCK"} {
      lappend masters $master
    }
  }
}
if {[llength $masters] != 1} {
  puts "MISS  handoff $corner $mode: [llength $masters] blocks in [dict get $inputs lef], 1 expected"
  exit 2
}
set master [lindex $masters 0]
set cell   [$master getName]
set width  [$master getWidth]
set height [$master getHeight]

# ============================================================================
# Pins of the design
# ============================================================================

# Signal pins of the DEF with their absolute shapes. A pin that is PLACED or
# FIXED in another orientation than N is not expected in this flow.
set def_pins [dict create]
set def_special 0
set def_count -1
set channel [open [dict get $inputs def]]
set in_pins 0
while {[gets $channel line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^PINS (\d+)} $line -> def_count]} {
    set in_pins 1
  } elseif {[string match "END PINS*" $line]} {
    break
  } elseif {$in_pins} {
    if {[regexp {^\s*- (\S+) .*DIRECTION (\w+)} $line -> name direction]} {
      set special [string match "*+ SPECIAL*" $line]
      if {$special} {
        incr def_special
      }
      set rect {}
    } elseif {!$special && [regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer rx0 ry0 rx1 ry1]} {
      set rect [list $layer $rx0 $ry0 $rx1 $ry1]
    } elseif {!$special && [regexp {(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
      if {$orient ne "N"} {
        puts "MISS  handoff $corner $mode: DEF pin $name in orientation $orient"
        exit 2
      }
      lassign $rect layer rx0 ry0 rx1 ry1
      dict set def_pins $name [list $direction $layer \
        [expr {$x + $rx0 - [lindex $die 0]}] [expr {$y + $ry0 - [lindex $die 1]}] \
        [expr {$x + $rx1 - [lindex $die 0]}] [expr {$y + $ry1 - [lindex $die 1]}]]
    }
  }
}
close $channel
if {$def_count < 0 || ![info exists die]} {
  puts "MISS  handoff $corner $mode: no die area or pin list in [dict get $inputs def]"
  exit 2
}

# Side of a shape: the die edge that it touches
proc side {x0 y0 x1 y1 width height} {
  set sides {}
  if {$y1 == $height} { lappend sides north }
  if {$y0 == 0}       { lappend sides south }
  if {$x1 == $width}  { lappend sides east }
  if {$x0 == 0}       { lappend sides west }
  if {[llength $sides] != 1} {
    return "none"
  }
  return $sides
}

# ============================================================================
# Pins of the abstract
# ============================================================================

set lef_signal {}
set lef_supply 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr lef_supply
  } else {
    lappend lef_signal $mterm
  }
}
set lef_count [expr {[llength $lef_signal] + $lef_supply}]
set def_signal [dict size $def_pins]

set by_side [dict create]
set side_misses {}
set shape_misses {}
set direction_misses {}
foreach mterm $lef_signal {
  set name [$mterm getName]
  set box [$mterm getBBox]
  set lef_side [side [$box xMin] [$box yMin] [$box xMax] [$box yMax] $width $height]
  if {![dict exists $def_pins $name]} {
    lappend side_misses $name
    continue
  }
  lassign [dict get $def_pins $name] direction layer x0 y0 x1 y1
  set def_side [side $x0 $y0 $x1 $y1 [expr {[lindex $die 2] - [lindex $die 0]}] [expr {[lindex $die 3] - [lindex $die 1]}]]
  dict incr by_side $def_side
  if {$lef_side ne $def_side || $def_side eq "none"} {
    lappend side_misses $name
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend shapes [list [[$geometry getTechLayer] getName] [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
    }
  }
  if {[list $layer $x0 $y0 $x1 $y1] ni $shapes} {
    lappend shape_misses $name
  }
  if {[string toupper [$mterm getIoType]] ne $direction} {
    lappend direction_misses $name
  }
}

set side_text [join [lmap name [lsort [dict keys $by_side]] {format "%s %d" $name [dict get $by_side $name]}] ", "]
if {[llength $side_misses]} {
  result 0 "handoff $corner $mode sides: [llength $side_misses] pins on another side than in the DEF ([join [lrange $side_misses 0 4] { }])"
} else {
  result 1 "handoff $corner $mode sides: $side_text, as in the DEF"
}
if {[llength $shape_misses] || [llength $direction_misses]} {
  result 0 "handoff $corner $mode shapes: [llength $shape_misses] pin shapes and [llength $direction_misses] directions differ from the DEF ([join [lrange [concat $shape_misses $direction_misses] 0 4] { }])"
} else {
  result 1 "handoff $corner $mode shapes: every signal pin's layer, shape and direction as in the DEF"
}

# ============================================================================
# Model in a parent
# ============================================================================

# A parent that takes every port of the block out to a port of its own, bus
# by bus
set buses [dict create]
foreach mterm $lef_signal {
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}

set parent $work_dir/parent_$corner.v
set channel [open $parent w]
puts $channel "module handoff_parent ("
puts $channel "  [join [dict keys $buses] ",\n  "]"
puts $channel ");"
dict for {base bits} $buses {
  set range [expr {$bits eq {} ? "" : "\[[tcl::mathfunc::max {*}$bits]:0\] "}]
  puts $channel "  [dict get $directions $base] $range$base;"
}
puts $channel "  $cell u_block ("
puts $channel "    [join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] ",\n    "]"
puts $channel "  );"
puts $channel "endmodule"
close $channel

read_verilog $parent
link_design handoff_parent

# Port count of the DEF, the abstract and the model
set lib_count [llength [get_pins -quiet u_block/*]]
set count_text "DEF $def_count ($def_signal signal), LEF $lef_count ([llength $lef_signal] signal), Liberty $lib_count signal"
result [expr {$def_count == $lef_count && $def_signal == [llength $lef_signal] && $lib_count == $def_signal
              && $lef_supply == $def_special}] "handoff $corner $mode ports: $count_text"

set model_sdc $work_dir/model_${mode}_$corner.sdc
port_sdc [dict get $inputs sdc] $model_sdc 1 $mode
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Model against flat timing
# ============================================================================

set channel [open [dict get $inputs figures]]
set flat [read $channel]
close $channel

if {[dict get $flat mode] ne $mode} {
  result 0 "handoff $corner $mode timing: flat timing ran in mode [dict get $flat mode]"
}
if {[dict get $flat clocks] ne "propagated"} {
  result 0 "handoff $corner $mode timing: flat timing ran with ideal clocks, so the layout has no clock tree"
}

# Every port is compared on its own slack. The model may be harsher than flat
# timing, never kinder, and a port that flat timing times while the model
# does not counts as kinder. Gaps are taken to 0.01 ps.
set tolerance 0.0
set model_figures [dict create]

proc figure {slack port} {
  expr {$slack eq "INF" ? "untimed" : [format "%.1f ps (%s)" $slack $port]}
}

foreach group [port_groups $mode] {
  lassign $group name patterns excluded
  set names [group_ports $patterns $excluded]
  if {![dict exists $flat groups $name]} {
    result 0 "handoff $corner $mode $name: no figures of flat timing"
    continue
  }
  set flat_ports [dict get $flat groups $name]
  if {[lsort -dictionary [dict keys $flat_ports]] ne $names} {
    result 0 "handoff $corner $mode $name: [llength $names] ports in the model against [dict size $flat_ports] in flat timing"
    continue
  }

  set model_ports [dict create]
  set port_count [dict create input 0 output 0]
  foreach port $names {
    dict set model_ports $port [port_slacks $port]
    dict incr port_count [get_property [get_ports $port] direction]
  }
  set count_text [format "%d in and %d out" [dict get $port_count input] [dict get $port_count output]]
  dict set model_figures $name $model_ports

  foreach check {setup hold} index {0 1} {
    lassign [worst_slack $model_ports $index] model_worst model_port
    lassign [worst_slack $flat_ports $index] flat_worst flat_port
    if {$flat_worst eq "INF"} {
      result 0 "handoff $corner $mode $name $check: no port of the group is timed in flat timing"
      continue
    }

    set kinder {}
    set gaps {}
    foreach port $names {
      set model_slack [lindex [dict get $model_ports $port] $index]
      set flat_slack  [lindex [dict get $flat_ports $port] $index]
      if {$flat_slack eq "INF"} {
        continue
      }
      if {$model_slack eq "INF"} {
        lappend kinder $port
        continue
      }
      set gap [expr {round(($model_slack - $flat_slack) * 100) / 100.0}]
      lappend gaps $gap
      if {$gap > $tolerance} {
        lappend kinder $port
      }
    }

    set text [format "handoff %s %s %s %s: model %s, flat %s; %s" $corner $mode $name $check \
      [figure $model_worst $model_port] [figure $flat_worst $flat_port] $count_text]
    if {[llength $gaps]} {
      append text [format ", port by port the model is %+.1f to %+.1f ps off flat" \
        [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
    }
    if {[llength $kinder]} {
      append text ", kinder by over $tolerance ps at [llength $kinder] of [llength $names] ports ([join [lrange $kinder 0 2] { }])"
    }
    result [expr {[llength $kinder] == 0}] $text
  }
}

set channel [open $work_dir/model_${mode}_$corner.txt w]
puts $channel $model_figures
close $channel

# The forwarded clock takes its latency from the model's arc from clk. Its
# late latency delays the launch of every AXI input, and its early latency
# the capture of every AXI output, so the model's late latency must be no
# shorter than flat timing's and its early latency no longer.
if {[dict exists $flat forwarded]} {
  set forwarded [dict get $flat forwarded]
  set latency [rise_latency axi_clk_out [get_ports axi_clk_out]]
  if {[llength $latency] != 2} {
    result 0 "handoff $corner $mode axi_clk_out: no latency at the pin, so the model has no arc from clk to axi_clk_out"
  } else {
    lassign $latency early late
    foreach check {setup hold} side {late early} model [list $late $early] sign {-1 1} {
      set flat_latency [dict get $forwarded $side]
      set gap [expr {round($sign * ($model - $flat_latency) * 100) / 100.0}]
      result [expr {$gap <= $tolerance}] [format \
        "handoff %s %s axi_clk_out %s: model %.1f ps, flat %.1f ps, %s latency at %s fF; the model is %+.1f ps off flat" \
        $corner $mode $check $model $flat_latency $side [dict get $forwarded load] $gap]
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {$misses} {
  puts "MISS  handoff $corner $mode: $misses items missed ($cell, [file tail [dict get $inputs lib]])"
  exit 1
}
puts "ok    handoff $corner $mode: $cell read back, ports, sides and port timing agree with the design"
exit 0
