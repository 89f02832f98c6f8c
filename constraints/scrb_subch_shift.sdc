# ----------------------------------------------------------------------------
# scrb_subch_shift.sdc  Partition constraints, scan shift mode
# ----------------------------------------------------------------------------

# Times in ps, capacitance in fF

# ============================================================================
# Core clock
# ============================================================================

create_clock -name clk -period 5000 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have one typical view for every corner, so their arcs carry twice
# the design's derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# ============================================================================
# Test controls
# ============================================================================

# In shift mode every clock gate is open and every scan flop takes its scan
# input. The partition has no clock multiplexer, so test_mode reaches nothing
# here and has no case of its own.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Port electrical environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ============================================================================
# Scan ports
# ============================================================================

# The tester's 2.0 ns at the top's scan pins, and 500 ps for the top's wire
# from those pins to the partition's.
set_input_delay  {*}$outside -max 2500 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]
set_output_delay {*}$outside -max 2500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# ============================================================================
# Functional ports
# ============================================================================

# Every flop still has a timed D input while shifting, so the functional ports
# keep the scan ports' budget and nothing is left unconstrained.
set shift_inputs [get_ports {
  rd_valid rd_last rd_patrol rd_id* rd_addr* rd_data* wb_ready snp_* pat_ready
  rst_n tick csr_req_* evt_ready walk_valid walk_addr*
}]
set_input_delay  {*}$outside -max 2500 $shift_inputs
set_input_delay  {*}$outside -min 0    $shift_inputs

set shift_outputs [get_ports {
  rd_ready rsp_* wb_valid wb_last wb_addr* wb_data* pat_valid pat_addr*
  csr_rsp_* evt_valid evt_kind* evt_device* evt_addr* walk_ready
}]
set_output_delay {*}$outside -max 2500 $shift_outputs
set_output_delay {*}$outside -min 0    $shift_outputs
