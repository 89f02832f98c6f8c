# ----------------------------------------------------------------------------
# handoff.tcl  Hand-off parasitics and views of one level, one corner
# ----------------------------------------------------------------------------

set level     $::env(LEVEL)
set corner    $::env(VIEW_CORNER)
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
# corner's model is timed on its own file.
set spef $out_dir/${level}_${corner}.spef
extract_for_timing $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
set ::clock_tree_built 1

# ============================================================================
# Constraints
# ============================================================================

# The SDC is read without its driving cells, as for the partition's views,
# so that the model cannot count them into its arcs. The scan enable's case
# analysis goes as well, because scan_out would otherwise have no arc.
set source [open constraints/${level}_func.sdc]
set kept [lsearch -all -inline -not -regexp [split [read $source] "\n"] \
  {^\s*(set_driving_cell\s|set_case_analysis\s.*scan_en)}]
close $source

set model_sdc $work_dir/${level}_${corner}_model.sdc
set sink [open $model_sdc w]
puts $sink [join $kept "\n"]
close $sink

read_sdc $model_sdc

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name ${level}_${corner} -cell_name $level $out_dir/${level}_${corner}.lib

# The abstract is the same at every corner. Every layer in use is closed over
# the whole block but for the reserved tracks, so a parent routes over it on
# free layers and on those tracks.
if {$corner eq "SS"} {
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

puts "handoff: $level $corner written"
