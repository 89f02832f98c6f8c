# ----------------------------------------------------------------------------
# scan_swap.tcl  Plain flops replaced by their scan twins
# ----------------------------------------------------------------------------

source flow/open.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable_net
}

# The twin has scan pins that the plain flop lacks, so the instance is made
# anew under its own name with the same connections. Both store on QN.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_flops $plain]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_flops $plain]] $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $enable_net
  incr swapped
}

global_connect

set report [open $level_dir/reports/scan_swap.rpt w]
puts $report [format "%-22s %d" swapped_flops $swapped]
close $report

stage_report scan
write_db $::env(STAGE_OUT)
