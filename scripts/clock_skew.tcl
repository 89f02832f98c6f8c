# ----------------------------------------------------------------------------
# clock_skew.tcl  Core clock skew across the hierarchy, one corner
# ----------------------------------------------------------------------------

source scripts/flat_design.tcl

# Limits of the specification in ps: the whole, then its split by pair type
# at 909 ps. Each class must be met with a spare of its own.
set skew_limit      100.0
set inside_limit     65.0
set pins_limit       15.0
set top_mean_limit   30.0
set class_spare       5.0

if {!$clock_tree} {
  puts "MISS  skew $corner: no clock tree, the clock port drives $root_loads pins directly"
  exit 1
}

# ============================================================================
# Core clock registers
# ============================================================================

# Leaf driver of the net on a pin. A partition's port net has no driver of
# its own and continues outside the partition's pin of the same name.
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  while {$net ne ""} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "output" && ![get_property $other is_hierarchical]} {
        return $other
      }
    }
    if {[get_ports -quiet -of_objects $net] ne ""} {
      return ""
    }
    set boundary [get_pins -quiet [get_full_name $net]]
    if {$boundary eq "" || ![get_property $boundary is_hierarchical]} {
      return ""
    }
    set net [get_nets -quiet -of_objects $boundary]
  }
  return ""
}

# A register that feeds a generated clock's source through buffers is a
# divider.
set dividers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    if {[catch {get_cells -quiet -of_objects $source} cell]} {
      set cell ""
    }
    for {set step 0} {$cell ne "" && $step < 8} {incr step} {
      set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
      set driver [expr {$input eq "" ? "" : [driver_of $input]}]
      if {$driver eq ""} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {[get_pins -quiet [get_full_name $cell]/CLK] ne ""} {
        lappend dividers [get_full_name $cell]
        break
      }
    }
  }
}

# Clock gates, SRAMs and dividers are no sinks of the tree, and the registers
# of the divided clock are not core clock registers.
set sinks {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
    continue
  }
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "clk"} {
    continue
  }
  if {[get_full_name $cell] ni $dividers} {
    lappend sinks $pin
  }
}
if {[llength $sinks] == 0} {
  puts "MISS  skew $corner: no register on clk"
  exit 2
}

# Early and late arrival of the rising edge, with derates
set late  [dict create]
set early [dict create]
proc arrivals {pin} {
  global late early
  set name [get_full_name $pin]
  if {![dict exists $late $name]} {
    dict set late  $name [get_property $pin arrival_max_rise]
    dict set early $name [get_property $pin arrival_min_rise]
  }
  return $name
}

# ============================================================================
# Tree
# ============================================================================

# Parent of every tree node: driver pin, then the clock input of its cell
set parent [dict create]
set tree_faults 0
proc climb {pin} {
  global parent tree_faults
  set name [arrivals $pin]
  while {![dict exists $parent $name]} {
    set driver [driver_of $pin]
    if {$driver eq ""} {
      dict set parent $name ""
      break
    }
    set driver_name [arrivals $driver]
    dict set parent $name $driver_name
    if {[dict exists $parent $driver_name]} {
      break
    }
    set next ""
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[get_property $input clocks] ne ""} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      dict set parent $driver_name ""
      incr tree_faults
      puts "no clock input above $driver_name"
      break
    }
    set next_name [arrivals $next]
    dict set parent $driver_name $next_name
    set pin $next
    set name $next_name
  }
}

foreach pin $sinks {
  climb $pin
}

# Branch points are driver pins. A sink, or an input pin between a driver
# and its cell's output, takes the node above it as its own.
set children [dict create]
dict for {name above} $parent {
  if {$above ne ""} {
    dict lappend children $above $name
  }
}

# ============================================================================
# Worst pair
# ============================================================================

# Worst late-minus-early difference, less the credit of the last common pin,
# over pairs of sinks whose classes are allowed together. Returns the skew
# and the launching and capturing sinks.
proc worst_pair {class_of allowed} {
  global parent children late early

  # Nodes from the leaves up
  set order {}
  dict for {name above} $parent {
    set level 0
    set node $name
    while {[dict get $parent $node] ne ""} {
      set node [dict get $parent $node]
      incr level
    }
    lappend order [list $level $name]
  }

  set best [list -1e30 "" ""]
  set summary [dict create]
  foreach entry [lsort -integer -decreasing -index 0 $order] {
    set node [lindex $entry 1]
    set parts {}
    if {[dict exists $class_of $node]} {
      set class [dict get $class_of $node]
      lappend parts [dict create $class [list [dict get $late $node] $node [dict get $early $node] $node]]
    }
    if {[dict exists $children $node]} {
      foreach child [dict get $children $node] {
        if {[dict exists $summary $child]} {
          lappend parts [dict get $summary $child]
          dict unset summary $child
        }
      }
    }
    if {$parts eq {}} {
      continue
    }

    # Pairs that meet here, from different branches
    if {[llength $parts] > 1} {
      set credit [expr {[dict get $late $node] - [dict get $early $node]}]
      foreach {launch_class capture_class} $allowed {
        set lates {}
        set earlies {}
        set index 0
        foreach part $parts {
          if {[dict exists $part $launch_class]} {
            lassign [dict get $part $launch_class] value sink
            lappend lates [list $value $index $sink]
          }
          if {[dict exists $part $capture_class]} {
            lassign [dict get $part $capture_class] unused_value unused_sink value sink
            lappend earlies [list $value $index $sink]
          }
          incr index
        }
        if {$lates eq {} || $earlies eq {}} {
          continue
        }
        set lates   [lrange [lsort -real -decreasing -index 0 $lates] 0 1]
        set earlies [lrange [lsort -real -increasing -index 0 $earlies] 0 1]
        foreach high $lates {
          foreach low $earlies {
            if {[lindex $high 1] != [lindex $low 1]} {
              set skew [expr {[lindex $high 0] - [lindex $low 0] - $credit}]
              if {$skew > [lindex $best 0]} {
                set best [list $skew [lindex $high 2] [lindex $low 2]]
              }
            }
          }
        }
      }
    }

    # Latest and earliest sink of each class below this node
    set merged [dict create]
    foreach part $parts {
      dict for {class values} $part {
        if {![dict exists $merged $class]} {
          dict set merged $class $values
          continue
        }
        lassign [dict get $merged $class] high high_sink low low_sink
        lassign $values new_high new_high_sink new_low new_low_sink
        if {$new_high > $high} {
          set high $new_high
          set high_sink $new_high_sink
        }
        if {$new_low < $low} {
          set low $new_low
          set low_sink $new_low_sink
        }
        dict set merged $class [list $high $high_sink $low $low_sink]
      }
    }
    dict set summary $node $merged
  }
  return $best
}

# ============================================================================
# Figures
# ============================================================================

proc partition_of {name} {
  global partitions
  foreach partition $partitions {
    if {[string first "$partition/" $name] == 0} {
      return $partition
    }
  }
  return top
}

set every    [dict create]
set by_level [dict create]
foreach pin $sinks {
  set name [get_full_name $pin]
  dict set every $name all
  dict set by_level $name [expr {[partition_of $name] eq "top" ? "top" : "partition"}]
}

set whole [worst_pair $every {all all}]
set cross [worst_pair $by_level {top partition partition top}]

set inside [list -1e30 "" ""]
foreach partition $partitions {
  set own [dict create]
  dict for {name level} $by_level {
    if {$level eq "partition" && [partition_of $name] eq $partition} {
      dict set own $name all
    }
  }
  set pair [worst_pair $own {all all}]
  if {[lindex $pair 0] > [lindex $inside 0]} {
    set inside $pair
  }
}

# Partition clock pins, as the arrival at the loads of each partition's
# clock port net
proc middle {name} {
  global late early
  return [expr {([dict get $late $name] + [dict get $early $name]) / 2.0}]
}
set pin_arrivals {}
foreach partition $partitions {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $partition/clk] -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      lappend loads [middle [arrivals $pin]]
    }
  }
  if {$loads eq {}} {
    puts "MISS  skew $corner: no load on the clock pin of $partition"
    exit 2
  }
  lappend pin_arrivals [expr {[tcl::mathop::+ {*}$loads] / [llength $loads]}]
}
set pins_spread [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]

set partition_arrivals {}
set top_arrivals {}
dict for {name level} $by_level {
  if {$level eq "top"} {
    lappend top_arrivals [middle $name]
  } else {
    lappend partition_arrivals [middle $name]
  }
}
set partition_mean [expr {[tcl::mathop::+ {*}$partition_arrivals] / [llength $partition_arrivals]}]
set top_offset 0.0
foreach arrival $top_arrivals {
  set top_offset [expr {max($top_offset, abs($arrival - $partition_mean))}]
}

# ============================================================================
# Report
# ============================================================================

proc pair_text {pair} {
  lassign $pair skew launch capture
  return [format "%.1f ps, %s late against %s early" $skew $launch $capture]
}
proc budget {value limit {spare 0.0}} {
  return [format "%6.1f ps  limit %5.1f%s" $value $limit [expr {$value > $limit - $spare ? "  over" : ""}]]
}

set report [open $::env(SKEW_REPORT) w]
puts $report [format "%-34s %s" corner $corner]
puts $report [format "%-34s %d (top %d, partitions %d)" "core clock registers" [llength $sinks] \
  [llength $top_arrivals] [llength $partition_arrivals]]
puts $report [format "%-34s %s" "dividers left out" [expr {$dividers eq {} ? "none" : [join $dividers { }]}]]
puts $report [format "%-34s %s" "worst pair" [pair_text $whole]]
puts $report [format "%-34s %s" "worst top and partition pair" [pair_text $cross]]
puts $report ""
puts $report [format "%-34s %s" "inside a partition" [budget [lindex $inside 0] $inside_limit $class_spare]]
puts $report [format "%-34s %s" "between partition clock pins" [budget $pins_spread $pins_limit $class_spare]]
puts $report [format "%-34s %s" "top registers to partitions' mean" [budget $top_offset $top_mean_limit $class_spare]]
puts $report [format "%-34s %s" "whole hierarchy" [budget [lindex $whole 0] $skew_limit]]
puts $report ""
puts $report "Partition clock pin arrivals (ps): [join [lmap value $pin_arrivals {format %.1f $value}] { }]"
puts $report [format "Partition register mean arrival: %.1f ps" $partition_mean]
puts $report [format "Inside a partition, worst pair: %s" [pair_text $inside]]
foreach level {top partition} {
  set lates {}
  set earlies {}
  dict for {name owner} $by_level {
    if {$owner eq $level} {
      lappend lates [dict get $late $name]
      lappend earlies [dict get $early $name]
    }
  }
  puts $report [format "Register arrivals of the %s, earliest early to latest late: %.1f to %.1f ps" $level \
    [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates]]
}
set all_early [tcl::mathfunc::min {*}[lmap name [dict keys $by_level] {dict get $early $name}]]
set all_late  [tcl::mathfunc::max {*}[lmap name [dict keys $by_level] {dict get $late $name}]]
puts $report [format "Latest late less earliest early, no common path credit: %.1f ps" [expr {$all_late - $all_early}]]
close $report
report_clock_skew -clock clk >> $::env(SKEW_REPORT)

# ============================================================================
# Verdict
# ============================================================================

if {$tree_faults} {
  puts "MISS  skew $corner: $tree_faults tree nodes without a clock input"
  exit 2
}
set line [format "skew %s: %.1f ps (limit %.0f), top to partition %.1f ps, split %.1f / %.1f / %.1f ps (limits %.0f / %.0f / %.0f with %.0f ps spare)" \
  $corner [lindex $whole 0] $skew_limit [lindex $cross 0] [lindex $inside 0] $pins_spread $top_offset \
  $inside_limit $pins_limit $top_mean_limit $class_spare]
set over {}
foreach {name value limit} [list "inside a partition" [lindex $inside 0] $inside_limit \
                                 "partition clock pins" $pins_spread $pins_limit \
                                 "top registers" $top_offset $top_mean_limit] {
  if {$value > $limit - $class_spare} {
    lappend over $name
  }
}
if {[lindex $whole 0] > $skew_limit || $over ne {}} {
  if {$over ne {}} {
    append line ", over: [join $over {, }]"
  }
  puts "MISS  $line"
  exit 1
}
puts "ok    $line"
exit 0
