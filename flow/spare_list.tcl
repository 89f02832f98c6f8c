# ----------------------------------------------------------------------------
# spare_list.tcl  Spare cell list, registers and scan chain order
# ----------------------------------------------------------------------------

# ============================================================================
# List
# ============================================================================

# The spare stage writes the list beside the level's checkpoints. SPARE_LIST
# names another, such as a copy made to test a check.
proc spare_list_path {} {
  if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
    return $::env(SPARE_LIST)
  }
  return $::env(LEVEL_DIR)/spares.tsv
}

set spare_columns {instance cluster cell kind x_um y_um tie_net}

proc write_spare_list {path rows} {
  set channel [open $path w]
  puts $channel [join $::spare_columns \t]
  foreach row $rows {
    puts $channel [join [lmap column $::spare_columns {dict get $row $column}] \t]
  }
  close $channel
}

# One dict a spare, keyed by the header's columns
proc read_spare_list {path} {
  if {![file exists $path]} {
    error "spares: no list at $path"
  }
  set channel [open $path]
  set columns [split [gets $channel] \t]
  set rows {}
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set row {}
    foreach column $columns value [split $line \t] {
      dict set row $column $value
    }
    lappend rows $row
  }
  close $channel
  if {$rows eq {}} {
    error "spares: the list at $path is empty"
  }
  return $rows
}

# ============================================================================
# Checks after a repair
# ============================================================================

# A spare that is gone or of another cell, a gate or tie cell that lost
# dont_touch, or a flop that has it
proc spare_faults {rows} {
  set block [ord::get_db_block]
  set faults {}
  foreach row $rows {
    set name [dict get $row instance]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is missing"
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $row cell]} {
      lappend faults "$name is $master, listed as [dict get $row cell]"
    }
    if {[dict get $row kind] eq "flop"} {
      if {[$inst isDoNotTouch]} {
        lappend faults "$name is a flop with dont_touch"
      }
    } elseif {![$inst isDoNotTouch]} {
      lappend faults "$name has lost dont_touch"
    }
  }
  return $faults
}

# Spares that an ECO's edit list (ECO_EDITS) puts to use, each with its
# pins and nets: {instance {pin net ...} ...}
proc spare_edits {} {
  set used [dict create]
  if {![info exists ::env(ECO_EDITS)] || $::env(ECO_EDITS) eq ""} {
    return $used
  }
  set channel [open $::env(ECO_EDITS)]
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[lindex $words 0] ne "use"} {
      continue
    }
    set pins {}
    foreach connection [lrange $words 3 end] {
      lappend pins {*}[split $connection =]
    }
    dict set used [lindex $words 1] $pins
  }
  close $channel
  return $used
}

# A used spare whose pins are not on the nets that the edit list gives
proc spare_edit_faults {used} {
  set block [ord::get_db_block]
  set faults {}
  dict for {name pins} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is missing"
      continue
    }
    dict for {pin net} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
        lappend faults "$name/$pin is not on $net"
      }
    }
  }
  return $faults
}

# The spare flops carry no dont_touch, because the tree builder would leave
# them without a clock, so a repair could size or remove them. Every stage
# that repairs calls this before it writes its checkpoint. After an ECO the
# used spares must also keep the pins of the edit list.
proc keep_spares {} {
  set rows [read_spare_list [spare_list_path]]
  set faults [concat [spare_faults $rows] [spare_edit_faults [spare_edits]]]
  if {$faults ne {}} {
    error "spares: [llength $faults] of [llength $rows] changed: [join [lrange $faults 0 4] {; }]"
  }
  puts "spares: all [llength $rows] as listed"
}

# ============================================================================
# Registers
# ============================================================================

# Registers of the level: core cells with a clock pin, but for clock gates
# and the spares themselves
proc level_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst findITerm CLK] eq "NULL"} {
    return 0
  }
  return [expr {![string match ICG* [$master getName]] && ![string match spare_* [$inst getName]]}]
}

# ============================================================================
# Scan chain order
# ============================================================================

# Cells that carry a scan path on: port and hold buffers, and inverters
proc carries_scan {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# What drives a scan input, traced back through buffers: {flop INST},
# {port NAME}, or {} for anything else
proc scan_source {iterm twins} {
  set net [$iterm getNet]
  for {set steps 0} {$net ne "NULL" && $steps < 400} {incr steps} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] in $twins} {
      return [list flop $inst]
    }
    if {![carries_scan $inst]} {
      return {}
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return {}
}

# Chains by number, each its flops from scan_in to scan_out
proc scan_chain_order {twins} {
  set block [ord::get_db_block]
  set heads [dict create]
  set next [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $twins} {
      continue
    }
    lassign [scan_source [$inst findITerm SI] $twins] kind source
    if {$kind eq "port" && [regexp {^scan_in\[([0-9]+)\]$} $source -> chain]} {
      dict set heads $chain $inst
    } elseif {$kind eq "flop"} {
      dict set next $source $inst
    }
  }
  set chains [dict create]
  foreach chain [lsort -integer [dict keys $heads]] {
    set inst [dict get $heads $chain]
    set members {}
    while {$inst ne "" && [llength $members] <= [dict size $next]} {
      lappend members $inst
      set inst [expr {[dict exists $next $inst] ? [dict get $next $inst] : ""}]
    }
    dict set chains $chain $members
  }
  return $chains
}

# ============================================================================
# Clock source
# ============================================================================

# Tree buffers between a clock pin and the clock port, or -1 where a clock
# gate, a multiplexer or nothing drives the way back
proc clock_buffers_to {iterm port} {
  set net [$iterm getNet]
  for {set buffers 0} {$net ne "NULL" && $buffers < 64} {incr buffers} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return $buffers
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return -1
    }
    set net [[$driver findITerm A] getNet]
  }
  return -1
}
