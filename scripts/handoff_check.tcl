# ----------------------------------------------------------------------------
# handoff_check.tcl  Read-back of a level's abstract and model, one corner
# ----------------------------------------------------------------------------

source scripts/handoff_sdc.tcl

set corner   $::env(HANDOFF_CORNER)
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
    puts "MISS  handoff $corner: $name $path is missing"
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
  puts "MISS  handoff $corner: [llength $masters] blocks in [dict get $inputs lef], 1 expected"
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
        puts "MISS  handoff $corner: DEF pin $name in orientation $orient"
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
  puts "MISS  handoff $corner: no die area or pin list in [dict get $inputs def]"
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
  result 0 "handoff $corner sides: [llength $side_misses] pins on another side than in the DEF ([join [lrange $side_misses 0 4] { }])"
} else {
  result 1 "handoff $corner sides: $side_text, as in the DEF"
}
if {[llength $shape_misses] || [llength $direction_misses]} {
  result 0 "handoff $corner shapes: [llength $shape_misses] pin shapes and [llength $direction_misses] directions differ from the DEF ([join [lrange [concat $shape_misses $direction_misses] 0 4] { }])"
} else {
  result 1 "handoff $corner shapes: every signal pin's layer, shape and direction as in the DEF"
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
              && $lef_supply == $def_special}] "handoff $corner ports: $count_text"

set model_sdc $work_dir/model_$corner.sdc
port_sdc [dict get $inputs sdc] $model_sdc 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Model against flat timing
# ============================================================================

set channel [open [dict get $inputs figures]]
set flat [read $channel]
close $channel

set ports [get_ports -quiet $::env(HANDOFF_PORTS) -filter "direction == input"]
set block_pins [get_pins u_block/*]
if {[llength $ports] != [dict get $flat ports]} {
  result 0 "handoff $corner timing: [llength $ports] ports compared against [dict get $flat ports] in flat timing"
}
if {[dict get $flat clocks] ne "propagated"} {
  result 0 "handoff $corner timing: flat timing ran with ideal clocks, so the layout has no clock tree"
}

# The model may be harsher than flat timing, and its hold never kinder. The
# model lumps the clock port's wire into the pin's capacitance, which delays
# its clock by up to about 1 ps against the extracted wire. Setup may
# therefore read up to 2 ps kinder. Worst paths are named, and every port is
# compared on its own slack.
set flat_ports [dict get $flat by_port]
foreach {check delay property index tolerance} {setup max slack_max 0 2.0 hold min slack_min 1 0.0} {
  set path [lindex [find_timing_paths -from $ports -to $block_pins -path_delay $delay \
    -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    result 0 "handoff $corner $check: no path from the ports into the model"
    continue
  }
  set model_slack [format %.1f [get_property $path slack]]
  set flat_slack  [dict get $flat $check slack]

  set kinder {}
  set most_kind -1e9
  set most_harsh 1e9
  foreach port $ports {
    set name [get_full_name $port]
    if {![dict exists $flat_ports $name]} {
      lappend kinder $name
      continue
    }
    set gap [expr {[get_property $port $property] - [lindex [dict get $flat_ports $name] $index]}]
    set most_kind  [expr {max($most_kind, $gap)}]
    set most_harsh [expr {min($most_harsh, $gap)}]
    if {$gap > $tolerance} {
      lappend kinder $name
    }
  }

  set text [format "handoff %s %s: model %s ps (%s), flat %s ps (%s); port by port the model is %+.1f to %+.1f ps off flat" \
    $corner $check $model_slack [get_full_name [get_property $path startpoint]] \
    $flat_slack [dict get $flat $check start] $most_harsh $most_kind]
  if {[llength $kinder]} {
    append text ", kinder by over $tolerance ps at [llength $kinder] of [llength $ports] ports ([join [lrange $kinder 0 2] { }])"
  }
  result [expr {[llength $kinder] == 0 && $model_slack - $flat_slack <= $tolerance}] $text
}

# ============================================================================
# Verdict
# ============================================================================

if {$misses} {
  puts "MISS  handoff $corner: $misses items missed ($cell, [file tail [dict get $inputs lib]])"
  exit 1
}
puts "ok    handoff $corner: $cell read back, ports, sides and port timing agree with the design"
exit 0
