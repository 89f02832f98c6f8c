# ----------------------------------------------------------------------------
# scrb_subch_capture.sdc  Partition constraints, stuck-at capture mode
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

# The partition has no clock multiplexer, so test_mode reaches nothing here
# and capture is the functional mode at the tester's period. scan_en has no
# case: it is an input on clk below, so that the scan enable and clock-gate
# test enable pins are timed for both values.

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

# scan_en reaches the six partitions through the top's buffer tree, which
# drives every scan flop of the top as well. The tree reached the partition
# pins 169 ps after the mean clock arrival at the earliest (FF) and 1,174 ps at
# the latest (SS), so the partition is given 100 ps and 3.5 ns. The top times
# the true arrival against the partition's own arcs.
set_input_delay  {*}$outside -max 3500 [get_ports scan_en]
set_input_delay  {*}$outside -min 100  [get_ports scan_en]
set_output_delay {*}$outside -max 2500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# ============================================================================
# Functional ports
# ============================================================================

set capture_inputs [get_ports {
  rd_valid rd_last rd_patrol rd_id* rd_addr* rd_data* wb_ready snp_* pat_ready
  rst_n tick csr_req_* evt_ready walk_valid walk_addr*
}]
set_input_delay  {*}$outside -max 2500 $capture_inputs
set_input_delay  {*}$outside -min 0    $capture_inputs

set capture_outputs [get_ports {
  rd_ready rsp_* wb_valid wb_last wb_addr* wb_data* pat_valid pat_addr*
  csr_rsp_* evt_valid evt_kind* evt_device* evt_addr* walk_ready
}]
set_output_delay {*}$outside -max 2500 $capture_outputs
set_output_delay {*}$outside -min 0    $capture_outputs

# ============================================================================
# Scan enable to scan outputs
# ============================================================================

# Each scan output is its chain's last flop ANDed with scan_en, so a rise of
# scan_en reaches the port through one gate. The tester raises scan_en one
# clk period before it first strobes scan_out, so that path gets two periods.
set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_ports scan_out*]
set_multicycle_path -hold  1 -from [get_ports scan_en] -to [get_ports scan_out*]
