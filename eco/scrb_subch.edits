# ----------------------------------------------------------------------------
# scrb_subch.edits   Edit list on the spares, written by scripts/eco_edits.py
# ----------------------------------------------------------------------------

# cell NAME FUNCTION PIN=NET ...   a spare takes FUNCTION, chosen nearest first
# use SPARE FUNCTION PIN=NET ...   a spare named here
# move INSTANCE PIN FROM TO        an existing pin leaves net FROM for TO
# A net that the layout lacks is new.

# The statistics' flops lie within 12 um of cluster 14, and clusters 15, 13,
# 11, 10 and 12 are 15 to 28 um away. Each cluster has one NOR2, XOR2, OAI21
# and AO22, so the cells below are placed by hand, two bits a cluster, the
# tightest slack in the nearest cluster. A chain of x1 spares 50 um or more
# away lost up to 580 ps at SS in a first trial.

# ============================================================================
# Read-to-clear copies of the statistics
# ============================================================================

# The statistics page without address bit 9: addr[8:4] == 0. Bit 6 is taken
# from the inverter that buffers it, not from the flop's QN, whose load
# sets the partition's worst path.
use   spare_14_inv_0       INV    A=net1405 Y=eco_addr6_n
use   spare_14_nand2_1     NAND2  A=eco_addr6_n B=_06897_ Y=eco_stats_page_n
use   spare_14_inv_1       INV    A=eco_stats_page_n Y=eco_stats_page

# A clearing access: a write with bit 9 low or a read with bit 9 high.
# _05163_ and _05942_ are the request flop's QN and its inverse.
use   spare_14_xnor2       XNOR2  A=_05164_ B=_01040_ Y=eco_copy_match
use   spare_14_aoi21       AOI21  A1=eco_copy_match A2=_05942_ B=_05163_ Y=eco_stats_access

# The clear decode and the read select take both pages
move _21010_ A _06898_ eco_stats_page
move _21010_ B _06335_ eco_stats_access
move _22765_ A _06898_ eco_stats_page

# ============================================================================
# STATUS[2], a patrol offer held
# ============================================================================

# _09109_ is low on a STATUS read, _08877_ is bit 2 of the read data
# inverted and _08876_ is low while read data is enabled (no write, no
# reset). The read select is taken from _09109_ and inverted here, because
# _09028_ is routed on M6.
use   spare_13_inv_0       INV    A=_09109_ Y=eco_status_read
use   spare_13_nand2_0     NAND2  A=eco_status_read B=pat_valid Y=eco_status_held_n
use   spare_13_oai21       OAI21  A1=eco_status_held_n A2=_08876_ B=_08877_ Y=eco_rdata2
move u_mgmt.u_csr.csr_rsp_rdata[2]$_SDFF_PP0_ D _08878_ eco_rdata2

# ============================================================================
# A clear keeps the increment of its cycle
# ============================================================================

# For statistic i, hold_n = !(clear & !rst) from C = rst | clear and a local
# !rst, and bit b takes old D | (clear & !rst & pending[b]). Old D is 0 in a
# clear's cycle, so the two terms never meet. Two forms are used, each one
# gate in the late path of old D:
#   XOR2  keep = NOR2(hold_n, !pending), D = XOR2(old D, keep)
#   AO22  keep = OAI21(hold_n, !pending, C), which equals the kept increment
#         while C is 1, and D = AO22(old D, !C, keep, C)
# Statistic 0's old D comes from an inverter, so its OAI21 takes the
# inverter's input. Statistics 0 to 5 rise by at most 1, so only bit 0
# changes there.
use   spare_15_inv_0       INV    A=_06936_ Y=eco_rst_n


# Statistic 6
use   spare_14_nand2_0      NAND2  A=_07048_ B=eco_rst_n Y=eco_stat6_hold_n
# bit 0: 161.0 ps of setup slack at SS before, cluster 14
use   spare_14_nor2        NOR2   A=eco_stat6_hold_n B=_01446_ Y=eco_stat6_keep0
use   spare_14_xor2        XOR2   A=_11143_ B=eco_stat6_keep0 Y=eco_stat6_d0
move u_mgmt.u_stats.g_stat[6].count[0]$_SDFF_PP0_ D _11143_ eco_stat6_d0
# bit 1: 165.1 ps of setup slack at SS before, cluster 14
use   spare_14_oai21       OAI21  A1=eco_stat6_hold_n A2=_01447_ B=_07048_ Y=eco_stat6_keep1
use   spare_14_ao22        AO22   A1=_11144_ A2=_07049_ B1=eco_stat6_keep1 B2=_07048_ Y=eco_stat6_d1
move u_mgmt.u_stats.g_stat[6].count[1]$_SDFF_PP0_ D _11144_ eco_stat6_d1

# Statistic 4
use   spare_15_nand2_0      NAND2  A=_07039_ B=eco_rst_n Y=eco_stat4_hold_n
# bit 0: 190.0 ps of setup slack at SS before, cluster 15
use   spare_15_nor2        NOR2   A=eco_stat4_hold_n B=_05196_ Y=eco_stat4_keep0
use   spare_15_xor2        XOR2   A=_10938_ B=eco_stat4_keep0 Y=eco_stat4_d0
move u_mgmt.u_stats.g_stat[4].count[0]$_SDFF_PP0_ D _10938_ eco_stat4_d0

# Statistic 2
use   spare_15_nand2_1      NAND2  A=_07030_ B=eco_rst_n Y=eco_stat2_hold_n
# bit 0: 203.8 ps of setup slack at SS before, cluster 15
use   spare_15_oai21       OAI21  A1=eco_stat2_hold_n A2=_05192_ B=_07030_ Y=eco_stat2_keep0
use   spare_15_ao22        AO22   A1=_10724_ A2=_07031_ B1=eco_stat2_keep0 B2=_07030_ Y=eco_stat2_d0
move u_mgmt.u_stats.g_stat[2].count[0]$_SDFF_PP0_ D _10724_ eco_stat2_d0

# Statistic 5
use   spare_11_nand2_0      NAND2  A=_07044_ B=eco_rst_n Y=eco_stat5_hold_n
# bit 0: 211.2 ps of setup slack at SS before, cluster 11
use   spare_11_nor2        NOR2   A=eco_stat5_hold_n B=_05198_ Y=eco_stat5_keep0
use   spare_11_xor2        XOR2   A=_11041_ B=eco_stat5_keep0 Y=eco_stat5_d0
move u_mgmt.u_stats.g_stat[5].count[0]$_SDFF_PP0_ D _11041_ eco_stat5_d0

# Statistic 1
use   spare_11_nand2_1      NAND2  A=_07026_ B=eco_rst_n Y=eco_stat1_hold_n
# bit 0: 255.8 ps of setup slack at SS before, cluster 11
use   spare_11_oai21       OAI21  A1=eco_stat1_hold_n A2=_05190_ B=_07026_ Y=eco_stat1_keep0
use   spare_11_ao22        AO22   A1=_10616_ A2=_07027_ B1=eco_stat1_keep0 B2=_07026_ Y=eco_stat1_d0
move u_mgmt.u_stats.g_stat[1].count[0]$_SDFF_PP0_ D _10616_ eco_stat1_d0

# Statistic 7
use   spare_12_nand2_0      NAND2  A=_07052_ B=eco_rst_n Y=eco_stat7_hold_n
# bit 1: 292.5 ps of setup slack at SS before, cluster 12
use   spare_12_nor2        NOR2   A=eco_stat7_hold_n B=_01449_ Y=eco_stat7_keep1
use   spare_12_xor2        XOR2   A=_11250_ B=eco_stat7_keep1 Y=eco_stat7_d1
move u_mgmt.u_stats.g_stat[7].count[1]$_SDFF_PP0_ D _11250_ eco_stat7_d1
# bit 0: 293.2 ps of setup slack at SS before, cluster 12
use   spare_12_oai21       OAI21  A1=eco_stat7_hold_n A2=_01448_ B=_07052_ Y=eco_stat7_keep0
use   spare_12_ao22        AO22   A1=_11249_ A2=_07053_ B1=eco_stat7_keep0 B2=_07052_ Y=eco_stat7_d0
move u_mgmt.u_stats.g_stat[7].count[0]$_SDFF_PP0_ D _11249_ eco_stat7_d0

# Statistic 3
use   spare_13_nand2_1      NAND2  A=_07034_ B=eco_rst_n Y=eco_stat3_hold_n
# bit 0: 308.2 ps of setup slack at SS before, cluster 13
use   spare_13_nor2        NOR2   A=eco_stat3_hold_n B=_05194_ Y=eco_stat3_keep0
use   spare_13_xor2        XOR2   A=_10831_ B=eco_stat3_keep0 Y=eco_stat3_d0
move u_mgmt.u_stats.g_stat[3].count[0]$_SDFF_PP0_ D _10831_ eco_stat3_d0

# Statistic 0
use   spare_10_nand2_0      NAND2  A=_07021_ B=eco_rst_n Y=eco_stat0_hold_n
# bit 0: 292.7 ps of setup slack at SS before, cluster 10
use   spare_10_oai21       OAI21  A1=eco_stat0_hold_n A2=_05188_ B=net3244 Y=eco_stat0_d0
move u_mgmt.u_stats.g_stat[0].count[0]$_SDFF_PP0_ D _10513_ eco_stat0_d0
