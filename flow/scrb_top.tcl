# ----------------------------------------------------------------------------
# scrb_top.tcl  Layout settings of the top level
# ----------------------------------------------------------------------------

set threads 4

set partition_master scrb_subch
set partition_name   u_subch%d
set partitions       6

set block_lefs [list $::env(LEVEL_DIR)/../scrb_subch/views/scrb_subch.lef]
set block_libs [list $::env(LEVEL_DIR)/../scrb_subch/views/scrb_subch_CORNER.lib]

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL*}

# ============================================================================
# Floorplan
# ============================================================================

set site             asap7sc7p5t
set outline_ratio    5.0
set channel_max      12.0
set width_step       0.432
set height_step      0.54
set tap_master       TAPCELL_ASAP7_75t_L
set tap_distance     25

# ============================================================================
# Manufacturability rules
# ============================================================================

set signal_layers    M2-M7
set clock_layers     M4-M7
set clock_trunk      {M6 M7}
set pad_min_pins     5
set pad_sites        1
set gate_pad_sites   20
set reserved_layer   M7
set reserved_every   4

# ============================================================================
# Macros
# ============================================================================

set macro_halo       2.0
set port_band        5.4

# ============================================================================
# Pins
# ============================================================================

set pin_layers       {M3 M5}
set north_step       4

set north_west {s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_awprot
                s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb
                s_axi_bvalid s_axi_bready s_axi_bresp}
set north_east {ref_clk rst_n axi_rst_n ref_rst_n axi_clk_out irq test_mode scan_en
                scan_in[48] scan_out[48] scan_in[49] scan_out[49]
                scan_in[50] scan_out[50] scan_in[51] scan_out[51]
                s_axi_arvalid s_axi_arready s_axi_araddr s_axi_arprot
                s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp}

# ============================================================================
# Power grid
# ============================================================================

set rail_width       0.018
set m7_width         0.032
set m7_pitch         2.56
set rail_stagger     4
set m8_width         1.6
set m8_pitch         10.0
set m9_width         1.6
set m9_pitch         20.0

# ============================================================================
# Scan
# ============================================================================

set scan_chains      4
set scan_first       48
set scan_chains_per_partition 8
set scan_flops {
  DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_R  SDFHx1_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
}
set sync_first_stage *sync_stage1*
set chain_head_avoid {u_reset.u_ref_rst_sync.* u_tick.ref_toggle*}
set scan_out_gate    AND2x2_ASAP7_75t_L
set port_buffer      BUFx2_ASAP7_75t_L

# ============================================================================
# Placement
# ============================================================================

set place_density    0.55

# ============================================================================
# Spare cells
# ============================================================================

# Clusters for metal-only fixes stand among the top's registers along the
# strip, so that each register has one within the reach. A cluster is added
# past the count given while a register is left out of reach. The kit has
# no 2:1 multiplexer, so the AO22 and an inverter stand in for one.
set spare_clusters   20
set spare_reach      20.0
# Clusters are planned to a shorter reach, because legalization moves cells
# by up to about 3 um.
set spare_plan_reach 17.0
set spare_gates {
  NAND2x1_ASAP7_75t_R  2
  NOR2x1_ASAP7_75t_R   1
  XOR2x1_ASAP7_75t_R   1
  XNOR2x1_ASAP7_75t_R  1
  INVx2_ASAP7_75t_R    2
  BUFx2_ASAP7_75t_R    1
  AOI21x1_ASAP7_75t_R  1
  OAI21x1_ASAP7_75t_R  1
  AO22x1_ASAP7_75t_R   1
}
set spare_flop       SDFHx1_ASAP7_75t_R
set spare_tie        TIELOx1_ASAP7_75t_R
set spare_window     5.4

# ============================================================================
# Clock tree
# ============================================================================

set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root             BUFx16f_ASAP7_75t_L
set clock_skew             20
set clock_slew             60
set detached_macros        {}
set sram_gate              ICGx4_ASAP7_75t_R
set setup_margin           10
set hold_margin            5
set port_hold_margin       0
set port_setup_margin      0
set partition_mean_file    $::env(LEVEL_DIR)/../scrb_subch/views/scrb_subch_SS.mean
# Placement estimates read the top's leaves 16 ps later against the
# partition pins than extraction after routing (run r08). The ECO stage then
# raises the early leaves by about 13 ps on the middle, so 3 ps is kept.
set partition_estimate_bias 3.0
set partition_delay_buffer BUFx4_ASAP7_75t_L
set partition_delay_sizes  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
                            BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The test modes hold port registers, the divider among them, to 250 ps
# from their mean at SS. The divider's lead on the middle of the top's
# registers is held to 200 ps, which leaves 50 ps for the estimate.
set divider_lead_limit     200
set forwarded_clock        axi_clk_out
set forwarded_driver       BUFx8_ASAP7_75t_L
set forwarded_hold_margin  15
set forwarded_outputs      {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
                            s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}
set forwarded_output_hold_margin 50
set shift_sdc              constraints/scrb_top_shift.sdc
set test_sdcs              {constraints/scrb_top_shift.sdc constraints/scrb_top_capture.sdc}
set cts_test_sdcs          $test_sdcs

# ============================================================================
# Routing
# ============================================================================

# Share of each layer's tracks that global routing holds back
#   M2, M3  the cells' pin access and most vias
#   M4, M5  vias only; the top has no SRAM pins on M4
#   M6      power stacks are blockages already, the partitions' abstracts
#           close it over them, and the clock trunk's wider spacing is
#           counted through its routing rule
#   M7      the reserved tracks are blockages already
set routing_adjustment {
  M2 0.25
  M3 0.20
  M4 0.10
  M5 0.10
  M6 0.00
  M7 0.00
}

# A hold repair at global route with no margin also pads every end that
# meets hold narrowly, which took 2,781 buffers for one end 0.75 ps short and
# overfilled the port band. Hold is closed on extracted wires after detailed
# routing, so the estimate here may miss by 1 ps.
set groute_hold_margin     -1.0
set routed_setup_margin    5
# Functional hold is repaired on extracted wires to a margin over the 3 ps
# that the ECO stage keeps in shift mode, because sign-off read the top's
# hold about 2 ps worse than the router did.
set routed_hold_margin     12
set eco_hold_margin        3
set switched_test_ports    {scan_en}

# Clock leaves raised on the routed tree, as far as the window below the
# latest register
set clock_leaf_window      28
set partition_stage_step   16.0
set clock_leaf_rounds      3
set clock_leaf_delay       BUFx2_ASAP7_75t_L

# ============================================================================
# Fill
# ============================================================================

set filler_cells           {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
                            FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
