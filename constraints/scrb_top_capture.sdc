# ----------------------------------------------------------------------------
# scrb_top_capture.sdc  Top constraints, stuck-at capture mode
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

# In test mode both clock multiplexers pass clk, so the AXI and reference
# domains capture on it too and their crossings into the core domain are
# timed paths. scan_en is left free: it is an input on clk below, so that the
# scan enable and clock-gate test enable pins are timed for both values.
set_case_analysis 1 [get_ports test_mode]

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

set_input_delay  {*}$outside -max 2000 [get_ports {scan_in* scan_en}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# ============================================================================
# Functional ports
# ============================================================================

# The tester drives and strobes every functional port on clk at the scan
# ports' budget. The divider toggles on clk, so axi_clk_out is timed as its
# data output, as in shift mode.
set capture_inputs [get_ports {
  mc*_rd_valid mc*_rd_last mc*_rd_patrol mc*_rd_id* mc*_rd_addr* mc*_rd_data*
  mc*_wb_ready mc*_pat_ready mc*_snp_*
  s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
  s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready
}]
set_input_delay  {*}$outside -max 2000 $capture_inputs
set_input_delay  {*}$outside -min 0    $capture_inputs

set capture_outputs [get_ports {
  mc*_rd_ready mc*_rsp_* mc*_wb_valid mc*_wb_last mc*_wb_addr* mc*_wb_data*
  mc*_pat_valid mc*_pat_addr*
  s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
  s_axi_rvalid s_axi_rdata* s_axi_rresp* irq axi_clk_out
}]
set_output_delay {*}$outside -max 2000 $capture_outputs
set_output_delay {*}$outside -min 0    $capture_outputs

# ============================================================================
# Scan enable to scan outputs
# ============================================================================

# Each scan output is its chain's last flop ANDed with scan_en, so a rise of
# scan_en reaches the port through one gate. The tester raises scan_en one
# clk period before it first strobes scan_out, so that path gets two periods.
set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_ports scan_out*]
set_multicycle_path -hold  1 -from [get_ports scan_en] -to [get_ports scan_out*]

# ============================================================================
# Resets
# ============================================================================

# The tester drives the resets in step with clk, and in test mode every
# synchronizer runs on clk, so each reset port is an ordinary input of its
# synchronizer's first stage here, timed with hold.
set_input_delay  {*}$outside -max 2000 [get_ports {rst_n axi_rst_n ref_rst_n}]
set_input_delay  {*}$outside -min 0    [get_ports {rst_n axi_rst_n ref_rst_n}]
