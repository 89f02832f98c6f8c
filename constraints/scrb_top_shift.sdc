# ----------------------------------------------------------------------------
# scrb_top_shift.sdc  Top constraints, scan shift mode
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

# ============================================================================
# Test controls
# ============================================================================

# In shift mode both clock multiplexers pass clk, so the AXI and reference
# domains shift on it too. Every clock gate is open and every scan flop takes
# its scan input.
set_case_analysis 1 [get_ports test_mode]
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

set_input_delay  {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# ============================================================================
# Functional ports
# ============================================================================

# Every flop still has a timed D input while shifting, so the functional ports
# keep the scan ports' budget. The divider still toggles on clk, and
# axi_clk_out is timed as its data output.
set shift_inputs [get_ports {
  mc*_rd_valid mc*_rd_last mc*_rd_patrol mc*_rd_id* mc*_rd_addr* mc*_rd_data*
  mc*_wb_ready mc*_pat_ready mc*_snp_*
  s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
  s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready
}]
set_input_delay  {*}$outside -max 2000 $shift_inputs
set_input_delay  {*}$outside -min 0    $shift_inputs

set shift_outputs [get_ports {
  mc*_rd_ready mc*_rsp_* mc*_wb_valid mc*_wb_last mc*_wb_addr* mc*_wb_data*
  mc*_pat_valid mc*_pat_addr*
  s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
  s_axi_rvalid s_axi_rdata* s_axi_rresp* irq axi_clk_out
}]
set_output_delay {*}$outside -max 2000 $shift_outputs
set_output_delay {*}$outside -min 0    $shift_outputs

# Synchronizer bounds follow the functional period: 909 ps for the 1.1 GHz
# grade, 1000 ps where CLK_PERIOD_PS sets the 1.0 GHz part.
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
} else {
  set clk_period 909
}

# ============================================================================
# Asynchronous inputs
# ============================================================================

# Each reset port feeds only the first stage of its own synchronizer, which
# may take it in any cycle. The bound keeps the port's wire to that stage
# short, and hold is cut because the port has no timing relation to the clock.
set async_resets [get_ports {rst_n axi_rst_n ref_rst_n}]
set_max_delay $clk_period -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets
