# ----------------------------------------------------------------------------
# flat_design.tcl  Whole hierarchy at one corner for the timer
# ----------------------------------------------------------------------------

set corner    $::env(FLAT_CORNER)
set platform  $::env(FLOW_HOME)/platforms/asap7
set threads   4
set_thread_count $threads

# ============================================================================
# Inputs
# ============================================================================

set inputs [dict create \
  top_netlist       $::env(FLAT_TOP_NETLIST) \
  top_spef          $::env(FLAT_TOP_SPEF) \
  partition_netlist $::env(FLAT_PARTITION_NETLIST) \
  partition_spef    $::env(FLAT_PARTITION_SPEF) \
  sdc               $::env(FLAT_SDC)]
dict for {name path} $inputs {
  if {![file readable $path]} {
    puts "flat: $name $path is missing"
    exit 2
  }
}

# ============================================================================
# Libraries of the corner
# ============================================================================

# One corner a session. With several loaded, a generated clock's latency and
# every timing view mix the corners.
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                 SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}

# The SRAMs have only a typical view, which serves every corner.
foreach macro {fakeram7_64x256 fakeram7_64x21 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

read_verilog [dict get $inputs partition_netlist]
read_verilog [dict get $inputs top_netlist]
link_design scrb_top

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == scrb_subch" *] {get_full_name $cell}]]
if {[llength $partitions] != 6} {
  puts "flat: [llength $partitions] partitions linked, 6 expected"
  exit 2
}

read_spef [dict get $inputs top_spef]
foreach partition $partitions {
  read_spef -path $partition [dict get $inputs partition_spef]
}

# ============================================================================
# Clock tree
# ============================================================================

# Before the tree is built the clock port drives the top's registers
# directly. Clocks then stay ideal, and port budgets count from the edge.
set root_loads 0
foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports clk]]] {
  if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
    incr root_loads
  }
}
set clock_tree [expr {$root_loads > 0 && $root_loads <= 64}]
if {$clock_tree} {
  set ::clock_tree_built 1
}

# ============================================================================
# Constraints
# ============================================================================

read_sdc [dict get $inputs sdc]

# Inside the partitions their own SDC gives the SRAM arcs twice the design's
# derate, because the SRAMs have only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_*]

if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
