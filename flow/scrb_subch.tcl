# ----------------------------------------------------------------------------
# scrb_subch.tcl  Layout settings of the subchannel partition
# ----------------------------------------------------------------------------

set threads 4

set block_lefs [list \
  $platform/lef/fakeram7_64x256.lef \
  $platform/lef/fakeram7_64x21.lef \
  $platform/lef/fakeram7_256x32.lef]
set block_libs [list \
  $platform/lib/NLDM/fakeram7_64x256.lib \
  $platform/lib/NLDM/fakeram7_64x21.lib \
  $platform/lib/NLDM/fakeram7_256x32.lib]

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL*}

# ============================================================================
# Floorplan
# ============================================================================

set site             asap7sc7p5t
set utilization      0.52
set aspect_ratio     1.0
set core_margin      1.08
set width_step       0.432
set height_step      0.54
set tap_master       TAPCELL_ASAP7_75t_L
set tap_distance     25
# Release 1.2's outline in um, kept by the 1.1 GHz grade
set kept_outline     {102.816 103.14}

# ============================================================================
# Manufacturability rules
# ============================================================================

set signal_layers    M2-M6
set clock_layers     M4-M6
set clock_trunk      {M5 M6}
set pad_min_pins     5
set pad_sites        1
set gate_pad_sites   0
set reserved_layer   M6
set reserved_every   4

# ============================================================================
# Macros
# ============================================================================

# master  edge  height  orientation; height is the share of the core height
# at the macro's centre, or "north" for a stack under the north margin
set macro_plan {
  fakeram7_64x256  west  0.5    MY
  fakeram7_256x32  east  north  R0
  fakeram7_64x21   east  north  R0
}
set north_margin     12.0
set macro_halo       2.0

# ============================================================================
# Pins
# ============================================================================

set south_order      flow/pins/south_order.txt
set pin_layers       {M3 M5}
set south_step       2
set north_step       4

set north_west {scan_in scan_out test_mode scan_en rst_n tick
                csr_req_valid csr_req_write csr_req_addr csr_req_wdata}
set north_east {csr_rsp_valid csr_rsp_rdata evt_valid evt_ready evt_kind
                evt_device evt_addr walk_valid walk_ready walk_addr}

# ============================================================================
# Power grid
# ============================================================================

set rail_width       0.018
set m5_width         0.12
set m5_pitch         5.4
set m5_offset        2.7
set m6_width         0.032
set m6_pitch         5.12
set narrow_srams     {fakeram7_64x21 fakeram7_256x32}
set sram_m5_pitch    0.54
set sram_m5_offset   0.135
set supply_pins      M6

# ============================================================================
# Scan
# ============================================================================

set scan_chains      8
set scan_first       0
set scan_flops {
  DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_R  SDFHx1_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
}
set sync_first_stage *sync_stage1*
set scan_out_gate    AND2x2_ASAP7_75t_L
set port_buffer        BUFx2_ASAP7_75t_L

# ============================================================================
# Placement
# ============================================================================

set place_density    0.62

# ============================================================================
# Spare cells
# ============================================================================

# Clusters for metal-only fixes stand among the registers, so that each
# register has one within the reach. A cluster is added past the count given
# while a register is left out of reach. The kit has no 2:1 multiplexer, so
# the AO22 and an inverter stand in for one.
set spare_clusters   16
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
set clock_skew             30
set clock_slew             60
set detached_macros        {fakeram7_*}
set sram_gate              ICGx4_ASAP7_75t_R
# At 909 ps the routed partition read up to 25 ps worse in flat timing than
# the repair's estimate after the tree, so setup is repaired with more margin.
set setup_margin           25
set hold_margin            5
set port_hold_margin       20
# The top adds about 40 ps to the partition's controller outputs (its port
# buffer and the partition's clock offset), so the hold repair at the clock
# tree stage times them 60 ps tighter than their 350 ps budget.
set port_setup_margin      60
set controller_output_delay 350
set controller_outputs     {rd_ready rsp_* wb_valid wb_last wb_addr* wb_data* pat_valid pat_addr*}
set forwarded_clock        ""
set test_sdcs              {constraints/scrb_subch_shift.sdc constraints/scrb_subch_capture.sdc}
# Test-mode hold is left to the ECO stage on the routed database, where its
# buffers sit on scan paths and scan enable branches only and leave the tree,
# and with it the views that balance the top, as they are.
set cts_test_sdcs          {}

# ============================================================================
# Routing
# ============================================================================

# Share of each layer's tracks that global routing holds back
#   M2, M3  the cells' pin access and most vias
#   M4      the SRAM pins escape on it
#   M5      vias only
#   M6      the reserved tracks and supply pins are blockages already
set routing_adjustment {
  M2 0.25
  M3 0.20
  M4 0.15
  M5 0.10
  M6 0.00
}
set groute_hold_margin     0.0
set routed_setup_margin    15
# A higher functional hold margin here changes the partition's views, and
# with them the balance of the top's tree: at 10 ps the top's registers came
# 34 ps from the partitions' mean, against 19 ps at 3 ps.
set routed_hold_margin     3
set eco_hold_margin        3
set switched_test_ports    {scan_en}

# ============================================================================
# Fill
# ============================================================================

set filler_cells           {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
                            FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
