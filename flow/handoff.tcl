# ----------------------------------------------------------------------------
# handoff.tcl  Hand-off parasitics and views, one level, mode and corner
# ----------------------------------------------------------------------------

set level     $::env(LEVEL)
set corner    $::env(VIEW_CORNER)
set mode      $::env(VIEW_MODE)
set out_dir   $::env(HANDOFF_DIR)
set work_dir  $::env(HANDOFF_WORK)
set platform  $::env(FLOW_HOME)/platforms/asap7

source flow/$level.tcl
set_thread_count $threads
source $::env(LAYOUT_HOOKS)

# ============================================================================
# Kit and block views
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

# One corner's Liberty only, because with several loaded every view gets the
# slow corner's clock-to-output.
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                 SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach lib $block_libs {
  read_liberty [string map [list CORNER $corner] $lib]
}

# ============================================================================
# Layout and parasitics
# ============================================================================

read_db $::env(STAGE_IN)
source $platform/setRC.tcl

# The kit's rules hold one process model, so the corners' files differ only
# in how a few nets are split, which changes with the Liberty loaded. Each
# corner's models are timed on its own file, which the functional session
# writes and the test session reads.
set spef $out_dir/${level}_${corner}.spef
if {$mode eq "func"} {
  extract_for_timing $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef
set ::clock_tree_built 1

# ============================================================================
# Constraints
# ============================================================================

# The functional model is written from the functional constraints and the
# test model from the capture constraints, where scan_en is free, so that the
# test model serves shift as well. The SDC is read without its driving cells,
# as for the partition's views, so that the model cannot count them into its
# arcs. A case analysis on the scan enable goes as well, because scan_out
# would otherwise have no arc.
set sdc_mode [dict get {func func test capture} $mode]
set source [open constraints/${level}_${sdc_mode}.sdc]
set kept [lsearch -all -inline -not -regexp [split [read $source] "\n"] \
  {^\s*(set_driving_cell\s|set_case_analysis\s.*scan_en)}]
close $source

set model_sdc $work_dir/${level}_${mode}_${corner}_model.sdc
set sink [open $model_sdc w]
puts $sink [join $kept "\n"]
close $sink

read_sdc $model_sdc

# The divided clock is moved past its branch to axi_clk_out, onto the
# multiplexer output, and the forwarded clock is left undefined, because the
# model writer gives an output that carries a generated clock no arc. The
# port is then the divider register's data output, and the model gets an arc
# from clk through which a clock that the chip defines on that pin takes its
# latency. The AXI registers see the same edges and latency as before.
if {[llength [get_clocks -quiet axi_clk_out]]} {
  delete_generated_clock [get_clocks axi_clk_out]
  delete_generated_clock [get_clocks axi_clk]
  create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
    [get_pins u_axi_clk_mux.u_mux/Y]
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Views
# ============================================================================

set model_name [dict get [list func ${level}_${corner} test ${level}_test_${corner}] $mode]
write_timing_model -library_name $model_name -cell_name $level $out_dir/$model_name.lib

# ============================================================================
# Guard band
# ============================================================================

# Every setup and hold check of the written model is raised by 3 ps and
# every early delay (the arcs with an sdf_cond) is lowered by 5 ps. The model
# lumps each port's wire into the pin's capacitance, so a driver outside sees
# all of it at once and is slower than on the extracted wire. That delays the
# clock at clk and the data at every input, and without the guard band the
# read-back found setup at the inputs up to 1.1 ps and hold up to 4.0 ps
# kinder than flat timing. In release 2.1 the tree builder put the top's root
# buffer 40 um east of the clock port, the port's wire grew from 44 to 66 um
# (10.3 fF at the clk pin of the model, from 7.5 fF), and setup at the inputs
# read up to 2.9 ps kinder, so checks are raised by 3 ps.
set check_margin 3.0
set early_margin 5.0

# Every number list in quotes within a table, moved by an offset
proc shift_values {table offset} {
  set shifted ""
  set from 0
  while {[regexp -start $from -indices {"([-0-9.e,]+)"} $table -> inner]} {
    lassign $inner start end
    set numbers [lmap value [split [string range $table $start $end] ,] {
      format %.3f [expr {$value + $offset}]
    }]
    append shifted [string range $table $from [expr {$start - 1}]] [join $numbers ,]
    set from [expr {$end + 1}]
  }
  append shifted [string range $table $from end]
}

# The tables of the named kinds within one timing group, moved by an offset
proc shift_tables {group kinds offset} {
  set pattern "\n        (?:[join $kinds |])\\(\[^)\]*\\) \\{\[^\}\]*\\}"
  set shifted ""
  set from 0
  while {[regexp -start $from -indices $pattern $group span]} {
    lassign $span start end
    append shifted [string range $group $from [expr {$start - 1}]] \
      [shift_values [string range $group $start $end] $offset]
    set from [expr {$end + 1}]
  }
  append shifted [string range $group $from end]
}

set model_file $out_dir/$model_name.lib
set channel [open $model_file]
set text [read $channel]
close $channel

set banded ""
set from 0
set counts [dict create checks 0 early 0]
while {[regexp -start $from -indices {\n      timing\(\) \{\n.*?\n      \}} $text span]} {
  lassign $span start end
  set group [string range $text $start $end]
  if {[regexp {timing_type : (setup|hold)_} $group]} {
    set group [shift_tables $group {rise_constraint fall_constraint} $check_margin]
    dict incr counts checks
  } elseif {[string match "*sdf_cond :*" $group]} {
    set group [shift_tables $group {cell_rise cell_fall} [expr {-$early_margin}]]
    dict incr counts early
  }
  append banded [string range $text $from [expr {$start - 1}]] $group
  set from [expr {$end + 1}]
}
append banded [string range $text $from end]

if {[dict get $counts checks] == 0 || [dict get $counts early] == 0} {
  error "handoff: $model_name has [dict get $counts checks] checks and [dict get $counts early] early arcs for the guard band"
}
set channel [open $model_file w]
puts -nonewline $channel $banded
close $channel
puts "handoff: guard band on [dict get $counts checks] checks and [dict get $counts early] early arcs of $model_name"

# ============================================================================
# Abstract
# ============================================================================

# The abstract is the same at every corner. Every layer in use is closed over
# the whole block but for the reserved tracks, so a parent routes over it on
# free layers and on those tracks.
if {$corner eq "SS" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef

  # The reserved tracks are kept free for the parent's nets, so the reserved
  # layer is closed only between them, a spacing clear of a wire on each.
  set block    [ord::get_db_block]
  set micron   [$block getDbUnitsPerMicron]
  set die      [$block getDieArea]
  set layer    [[ord::get_db_tech] findLayer $reserved_layer]
  set spacing  [$layer getSpacing]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set die_box  [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set axis     [expr {$vertical ? 0 : 1}]
  set tracks {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend tracks [list [lindex $edges $axis] [lindex $edges [expr {$axis + 2}]]]
    }
  }
  if {[llength $tracks] == 0} {
    error "handoff: no reserved tracks on $reserved_layer in the database"
  }

  # One closed strip between two tracks, across the whole die
  proc strip {low high vertical die_box micron} {
    lassign $die_box x0 y0 x1 y1
    if {$vertical} {
      set corners [list $low $y0 $high $y1]
    } else {
      set corners [list $x0 $low $x1 $high]
    }
    return [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $corners {expr {double($value) / $micron}}]]
  }

  set tracks [lsort -integer -index 0 $tracks]
  set strips {}
  set from [lindex $die_box $axis]
  set end  [lindex $die_box [expr {$axis + 2}]]
  foreach track $tracks {
    lassign $track low high
    if {$low - $spacing > $from} {
      lappend strips [strip $from [expr {$low - $spacing}] $vertical $die_box $micron]
    }
    set from [expr {$high + $spacing}]
  }
  if {$from < $end} {
    lappend strips [strip $from $end $vertical $die_box $micron]
  }
  if {[llength $strips] < [llength $tracks]} {
    error "handoff: [llength $strips] strips around [llength $tracks] reserved tracks on $reserved_layer"
  }

  set source [open $out_dir/$level.lef]
  set text [read $source]
  close $source
  set whole [format "    LAYER %s ;\n     RECT  0 0 %s %s ;\n" $reserved_layer \
    [format %g [expr {double([$die xMax]) / $micron}]] [format %g [expr {double([$die yMax]) / $micron}]]]
  if {[string first $whole $text] < 0} {
    error "handoff: the abstract has no whole-die obstruction on $reserved_layer"
  }
  set text [string map [list $whole "    LAYER $reserved_layer ;\n[join $strips \n]\n"] $text]
  set sink [open $out_dir/$level.lef w]
  puts -nonewline $sink $text
  close $sink
  puts "handoff: $reserved_layer closed in [llength $strips] strips around [llength $tracks] reserved tracks"
}

# ============================================================================
# Spare cells
# ============================================================================

# Every spare as the final database holds it, each flop with its chain and
# its position from 0 at scan_in, as in the chain order file
if {$corner eq "SS" && $mode eq "func"} {
  source flow/spare_list.tcl
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set place  [dict create]
  dict for {chain members} [scan_chain_order [dict values $scan_flops]] {
    set position 0
    foreach inst $members {
      dict set place [$inst getName] [list $chain $position]
      incr position
    }
  }

  set spares [read_spare_list [spare_list_path]]
  set sink [open $out_dir/${level}_spares.tsv w]
  puts $sink [join {instance cell kind x_um y_um tie_net chain position} \t]
  foreach row $spares {
    set name [dict get $row instance]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "handoff: spare $name is not in the database"
    }
    set box [$inst getBBox]
    set chain {- -}
    if {[dict get $row kind] eq "flop"} {
      if {![dict exists $place $name]} {
        error "handoff: spare flop $name is on no scan chain"
      }
      set chain [dict get $place $name]
    }
    puts $sink [join [list $name [[$inst getMaster] getName] [dict get $row kind] \
      [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]] \
      [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]] \
      [dict get $row tie_net] {*}$chain] \t]
  }
  close $sink
  puts "handoff: [llength $spares] spare cells listed"
}

puts "handoff: $level $mode $corner written"
