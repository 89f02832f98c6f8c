# ----------------------------------------------------------------------------
# scrb_top_func.sdc  Top constraints, functional mode
# ----------------------------------------------------------------------------

# Times in ps, capacitance in fF

# ============================================================================
# Core clock
# ============================================================================

# The functional period is 909 ps for the 1.1 GHz grade. The same layout is
# also timed as the 1.0 GHz part with CLK_PERIOD_PS set to 1000.
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
} else {
  set clk_period 909
}

create_clock -name clk -period $clk_period [get_ports clk]

# ============================================================================
# AXI clock
# ============================================================================

# The divided clock is defined on the buffer after the divider register,
# because a generated clock on the register's own output stops the tree
# builder.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
  [get_pins u_axi_clk_div.u_axi_clk_buf/Y]

# The bus master is clocked from axi_clk_out, so the forwarded clock is defined
# on the port and its latency is seen at the pin.
create_generated_clock -name axi_clk_out -source [get_pins u_axi_clk_div.u_axi_clk_buf/Y] \
  -divide_by 1 [get_ports axi_clk_out]

# ============================================================================
# Reference clock
# ============================================================================

create_clock -name ref_clk -period 10000 [get_ports ref_clk]

# ============================================================================
# Uncertainty and derates
# ============================================================================

set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk axi_clk_out ref_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk axi_clk axi_clk_out ref_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Test controls
# ============================================================================

# In functional mode both clock multiplexers pass their functional clock,
# every clock gate follows its enable and every scan flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port electrical environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# The forwarded clock is signed off at the largest chip load that the
# integration notes allow on it, because its load delays the reference edge
# of every AXI and interrupt check.
set_load 20 [get_ports axi_clk_out]
set_max_transition 50 [get_ports axi_clk_out]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# ============================================================================
# Controller interfaces, south edge
# ============================================================================

set controller_inputs [get_ports {
  mc*_rd_valid mc*_rd_last mc*_rd_patrol mc*_rd_id* mc*_rd_addr* mc*_rd_data*
  mc*_wb_ready mc*_pat_ready
}]
set_input_delay  {*}$core_outside -max 350 $controller_inputs
set_input_delay  {*}$core_outside -min 0   $controller_inputs

set controller_outputs [get_ports {
  mc*_rd_ready mc*_rsp_* mc*_wb_valid mc*_wb_last mc*_wb_addr* mc*_wb_data*
  mc*_pat_valid mc*_pat_addr*
}]
set_output_delay {*}$core_outside -max 350 $controller_outputs
set_output_delay {*}$core_outside -min 0   $controller_outputs

# Host-write snoop
set_input_delay  {*}$core_outside -max 400 [get_ports mc*_snp_*]
set_input_delay  {*}$core_outside -min 0   [get_ports mc*_snp_*]

# ============================================================================
# AXI4-Lite slave and interrupt, north edge
# ============================================================================

# The bus master is clocked from axi_clk_out, so these budgets count from the
# forwarded clock's edge at its pin, whose latency the generated clock on the
# port carries.
set axi_inputs [get_ports {
  s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
  s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready
}]
set_input_delay  -clock axi_clk_out -max 1000 $axi_inputs
set_input_delay  -clock axi_clk_out -min 0    $axi_inputs

set axi_outputs [get_ports {
  s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
  s_axi_rvalid s_axi_rdata* s_axi_rresp* irq
}]
set_output_delay -clock axi_clk_out -max 1000 $axi_outputs
set_output_delay -clock axi_clk_out -min 0    $axi_outputs

# ============================================================================
# Scan ports, north edge
# ============================================================================

# Idle in this mode, but they still reach the scan flops' timed inputs. They
# keep the share of the period that they have in shift mode.
set_input_delay  {*}$core_outside -max 400 [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0   [get_ports scan_in*]
set_output_delay {*}$core_outside -max 400 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0   [get_ports scan_out*]

# ============================================================================
# Asynchronous inputs
# ============================================================================

# Each reset port feeds only the first stage of its own synchronizer, which
# may take it in any cycle. The bound keeps the port's wire to that stage
# short, and hold is cut because the port has no timing relation to the clock.
set async_resets [get_ports {rst_n axi_rst_n ref_rst_n}]
set_max_delay $clk_period -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# The reference toggle reaches the core domain only through its two-stage
# synchronizer. The bound keeps the toggle's wire to the first stage short,
# and hold is cut because the clocks have no phase relation.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks clk]

# The reference domain's three flops (the toggle and the reset synchronizer)
# take nothing from the core and bus domains but their scan inputs, which
# scan_en keeps unused in this mode. At 909 ps a core edge falls 1 ps before
# every reference edge, so those scan links are bounded like a crossing
# rather than timed against that edge, and timed in shift mode.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks {clk axi_clk}] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks {clk axi_clk}] -to [get_clocks ref_clk]
