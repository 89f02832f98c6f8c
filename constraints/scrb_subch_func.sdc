# ----------------------------------------------------------------------------
# scrb_subch_func.sdc  Partition constraints, functional mode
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

# In functional mode every clock gate follows its enable and every scan flop
# takes its D input. The partition has no clock multiplexer, so test_mode
# reaches nothing here and has no case of its own.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port electrical environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ============================================================================
# Controller interface, south edge
# ============================================================================

# Read return
set read_inputs [get_ports {rd_valid rd_last rd_patrol rd_id* rd_addr* rd_data*}]
set_input_delay  {*}$outside -max 350 $read_inputs
set_input_delay  {*}$outside -min 0   $read_inputs
set_output_delay {*}$outside -max 350 [get_ports rd_ready]
set_output_delay {*}$outside -min 0   [get_ports rd_ready]

# Corrected return
set_output_delay {*}$outside -max 350 [get_ports rsp_*]
set_output_delay {*}$outside -min 0   [get_ports rsp_*]

# Write-back
set write_outputs [get_ports {wb_valid wb_last wb_addr* wb_data*}]
set_output_delay {*}$outside -max 350 $write_outputs
set_output_delay {*}$outside -min 0   $write_outputs
set_input_delay  {*}$outside -max 350 [get_ports wb_ready]
set_input_delay  {*}$outside -min 0   [get_ports wb_ready]

# Host-write snoop
set_input_delay  {*}$outside -max 400 [get_ports snp_*]
set_input_delay  {*}$outside -min 0   [get_ports snp_*]

# Patrol request
set patrol_outputs [get_ports {pat_valid pat_addr*}]
set_output_delay {*}$outside -max 350 $patrol_outputs
set_output_delay {*}$outside -min 0   $patrol_outputs
set_input_delay  {*}$outside -max 350 [get_ports pat_ready]
set_input_delay  {*}$outside -min 0   [get_ports pat_ready]

# ============================================================================
# Top interface, north edge
# ============================================================================

# Every north port is registered on both sides, so the boundary path is one
# register's clock-to-output, the top's wire and one register's setup. The top
# gets 60% of the period (545 ps at 909 ps) for its register and a wire that
# may cross the top strip, and the partition keeps the rest for its port buffer
# and the short run to the port register band.
set north_budget [expr {round(0.6 * $clk_period)}]
set north_inputs [get_ports {rst_n tick csr_req_* evt_ready walk_valid walk_addr* scan_in*}]
set_input_delay  {*}$outside -max $north_budget $north_inputs
set_input_delay  {*}$outside -min 0   $north_inputs

set north_outputs [get_ports {csr_rsp_* evt_valid evt_kind* evt_device* evt_addr* walk_ready scan_out*}]
set_output_delay {*}$outside -max $north_budget $north_outputs
set_output_delay {*}$outside -min 0   $north_outputs
