# ----------------------------------------------------------------------------
# views.tcl  Partition abstract and one corner's timing view
# ----------------------------------------------------------------------------

set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set corner    $::env(VIEW_CORNER)
set platform  $::env(FLOW_HOME)/platforms/asap7

source flow/$level.tcl
set_thread_count $threads

# ============================================================================
# Kit and macro views
# ============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

# One corner's Liberty only. With several corners loaded, every view gets the
# slow corner's clock-to-output, which hides hold misses at the top.
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                 SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach lib $block_libs {
  read_liberty $lib
}

# ============================================================================
# Layout and parasitics
# ============================================================================

read_db $::env(STAGE_IN)
source $platform/setRC.tcl

# A routed partition is timed on its own parasitics with its tree
# propagated, so the views carry its clock latency.
set spef $level_dir/final.spef
if {[file tail $::env(STAGE_IN)] eq "16_fill.odb" && [file exists $spef]} {
  read_spef $spef
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}

# ============================================================================
# Constraints
# ============================================================================

# The timing model counts an input's driving cell into every arc, the clock
# port's too, which makes hold at the top look about 25 ps better than it is.
# The functional SDC is therefore read without its set_driving_cell lines.
# The scan enable's case analysis goes too, because scan_out is gated by
# scan_en and would have no arc in the views, while the top times its scan
# ports in functional mode.
set view_dir $level_dir/views
file mkdir $view_dir

set source [open constraints/${level}_func.sdc]
set kept [lsearch -all -inline -not -regexp [split [read $source] "\n"] \
  {^\s*(set_driving_cell\s|set_case_analysis\s.*scan_en)}]
close $source

set view_sdc $view_dir/${level}_${corner}.sdc
set sink [open $view_sdc w]
puts $sink [join $kept "\n"]
close $sink

read_sdc $view_sdc

# Mean arrival of the registers from the clock pin, to which the top's tree
# balances its own registers
set sink [open $view_dir/${level}_${corner}.mean w]
puts $sink [format %.2f [mean_clock_arrival clk]]
close $sink

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name ${level}_${corner} -cell_name $level $view_dir/${level}_${corner}.lib

# The abstract is the same at every corner. Every layer that the partition
# uses is closed over its whole area, so the top routes over it only above M6.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
