# ----------------------------------------------------------------------------
# scrb_top.edits     Edit list on the spares, written by scripts/eco_edits.py
# ----------------------------------------------------------------------------

# cell NAME FUNCTION PIN=NET ...   a spare takes FUNCTION; a net not in the
#                                  layout is new
# use SPARE FUNCTION PIN=NET ...   a spare named here, not chosen
# move INSTANCE PIN FROM TO        an existing pin leaves net FROM for TO

# ============================================================================
# CTRL[1] PAT_HOLD
# ============================================================================

# The register is the spare flop nearest the register file, on an ungated
# leaf and in its chain. Its QN (spare_14_sdfh_QN) is the hold inverted.
# D = rst_n & (write ? wdata[1] : PAT_HOLD), with _04895_ the CTRL word,
# _04886_ a top register write, _04580_ wdata[1] and _03375_ the core reset.
# Read back in the branch of the top registers' bit 1 (_06849_), which the
# late state path does not pass, so the read-data endpoint keeps its slack.
use   spare_14_nand2_0     NAND2  A=_04895_ B=eco_hold Y=eco_hold_read_n   # hold_read_n, 0.7 um from its pins
use   spare_14_nand2_1     NAND2  A=_06849_ B=eco_hold_read_n Y=eco_rdata1_n # rdata1_n, 1.2 um from its pins
use   spare_14_inv_1       INV    A=eco_rdata1_n Y=eco_rdata1              # rdata1, 1.1 um from its pins
move _15600_ C _06849_ eco_rdata1

use   spare_14_sdfh        SDFH   D=eco_hold_next
use   spare_08_nand2_0     NAND2  A=_04895_ B=_04886_ Y=eco_hold_write_n   # hold_write_n, 10.1 um from its pins
use   spare_08_inv_0       INV    A=eco_hold_write_n Y=eco_hold_write      # hold_write, 0.3 um from its pins
use   spare_14_inv_0       INV    A=spare_14_sdfh_QN Y=eco_hold            # hold, 4.1 um from its pins
use   spare_08_nand2_1     NAND2  A=eco_hold_write B=_04580_ Y=eco_hold_set_n # hold_set_n, 11.3 um from its pins
use   spare_07_nand2_0     NAND2  A=eco_hold_write_n B=eco_hold Y=eco_hold_keep_n # hold_keep_n, 15.9 um from its pins
use   spare_14_aoi21       AOI21  A1=eco_hold_set_n A2=eco_hold_keep_n B=_03375_ Y=eco_hold_next # hold_next, 7.7 um from its pins


# ============================================================================
# Walker offers withheld while PAT_HOLD is 1
# ============================================================================

# Each lane holds PAT_HOLD in a spare flop of its own beside the partition's
# pins, one cycle late, and its QN gates the lane's valid: the partition's
# walk_valid becomes valid & !hold, and so does the valid into the walker's
# own acceptance where it can be reached, or else the ready into it. The
# walker's valid flop keeps its ungated valid for its own next state.
# Release 2.1 routes several lane nets on M6 and M7 over the partitions.
# Such a net may lose a pin and is then cut back (net2097, _04003_, _04167_,
# net841, net847), but gains none, so the gated valid of lanes 0, 1, 3, 4
# and 5 starts from the valid flop's QN through an inverter of its own.
# Lanes 4 and 5 are cut at the input of the last buffer before the
# partition, because the M6 wire drops onto their walk_valid pins.
# PAT_HOLD runs to the lanes through a chain of spare buffers, one in each
# cluster on the way, so that no wire is longer than about 110 um (one
# buffer driving lanes 0 and 1 gave 0.59 ns of slew at SS, and the register
# file's inverter driving lanes 2 and 3 and both chains 0.33 ns).
use   spare_06_buf         BUF    A=eco_hold Y=eco_hold_west
use   spare_05_buf         BUF    A=eco_hold_west Y=eco_hold_lane1
use   spare_04_buf         BUF    A=eco_hold_lane1 Y=eco_hold_west2
use   spare_03_buf         BUF    A=eco_hold_west2 Y=eco_hold_lane0
use   spare_01_buf         BUF    A=eco_hold Y=eco_hold_east
use   spare_09_buf         BUF    A=eco_hold_east Y=eco_hold_east2
use   spare_10_buf         BUF    A=eco_hold_east2 Y=eco_hold_lane4
use   spare_02_buf         BUF    A=eco_hold_lane4 Y=eco_hold_lane5

# Lane 0: its walker sits 150 um from the partition's pin, so the valid
# crosses through two inverters of cluster 4
use   spare_03_sdfh        SDFH   D=eco_hold_lane0
use   spare_12_inv_0       INV    A=_03359_ Y=eco_walk_raw0                # valid0_raw, 6.0 um from its pins
use   spare_04_inv_0       INV    A=eco_walk_raw0 Y=eco_walk_raw0_n
use   spare_04_inv_1       INV    A=eco_walk_raw0_n Y=eco_walk_raw0_far
use   spare_03_nand2_1     NAND2  A=eco_walk_raw0_far B=spare_03_sdfh_QN Y=eco_walk_valid0_n
use   spare_03_inv_1       INV    A=eco_walk_valid0_n Y=eco_walk_valid0
move u_subch0 walk_valid net2097 eco_walk_valid0
use   spare_03_nand2_0     NAND2  A=_03837_ B=spare_03_sdfh_QN Y=eco_walk_ready0_n
use   spare_03_inv_0       INV    A=eco_walk_ready0_n Y=eco_walk_ready0
move rebuffer524 A _03837_ eco_walk_ready0

# Lane 1: the gated valid feeds the partition and the walker's acceptance
use   spare_05_sdfh        SDFH   D=eco_hold_lane1
use   spare_12_inv_1       INV    A=_03318_ Y=eco_walk_raw1                # valid1_raw, 16.1 um from its pins
use   spare_05_nand2_1     NAND2  A=eco_walk_raw1 B=spare_05_sdfh_QN Y=eco_walk_valid1_n
use   spare_05_inv_1       INV    A=eco_walk_valid1_n Y=eco_walk_valid1
move u_subch1 walk_valid net838 eco_walk_valid1
move remap9079 A _04003_ eco_walk_valid1

# Lane 2: its valid net stays below M6
use   spare_13_sdfh        SDFH   D=eco_hold_west
use   spare_13_nand2_1     NAND2  A=_04331_ B=spare_13_sdfh_QN Y=eco_walk_valid2_n
use   spare_13_inv_1       INV    A=eco_walk_valid2_n Y=eco_walk_valid2
move rebuffer848 A _04331_ eco_walk_valid2
move remap9080 A _04331_ eco_walk_valid2

# Lane 3
use   spare_17_sdfh        SDFH   D=eco_hold_east
use   spare_20_inv_0       INV    A=_03335_ Y=eco_walk_raw3                # valid3_raw, 10.1 um from its pins
use   spare_17_nand2_1     NAND2  A=eco_walk_raw3 B=spare_17_sdfh_QN Y=eco_walk_valid3_n
use   spare_17_inv_1       INV    A=eco_walk_valid3_n Y=eco_walk_valid3
move u_subch3 walk_valid _04167_ eco_walk_valid3
move _13325_ A _04167_ eco_walk_valid3

# Lane 4
use   spare_10_sdfh        SDFH   D=eco_hold_lane4
use   spare_17_inv_0       INV    A=_03327_ Y=eco_walk_raw4                # valid4_raw, 5.8 um from its pins
use   spare_10_nand2_1     NAND2  A=eco_walk_raw4 B=spare_10_sdfh_QN Y=eco_walk_valid4_n
use   spare_10_inv_1       INV    A=eco_walk_valid4_n Y=eco_walk_valid4
move load_slew14316 A net841 eco_walk_valid4
use   spare_10_nand2_0     NAND2  A=_03537_ B=spare_10_sdfh_QN Y=eco_walk_ready4_n
use   spare_10_inv_0       INV    A=eco_walk_ready4_n Y=eco_walk_ready4
move rebuffer284 A _03537_ eco_walk_ready4

# Lane 5: the valid crosses cluster 10 through an XOR2 whose other input
# stays on its tie, and the ready is gated behind its first buffer, whose
# input net stays below M6
use   spare_02_sdfh        SDFH   D=eco_hold_lane5
use   spare_09_inv_0       INV    A=_03343_ Y=eco_walk_raw5                # valid5_raw, 14.9 um from its pins
use   spare_10_xor2        XOR2   A=eco_walk_raw5 Y=eco_walk_raw5_far
use   spare_02_nand2_1     NAND2  A=eco_walk_raw5_far B=spare_02_sdfh_QN Y=eco_walk_valid5_n
use   spare_02_inv_1       INV    A=eco_walk_valid5_n Y=eco_walk_valid5
move rebuffer1938 A net847 eco_walk_valid5
use   spare_02_nand2_0     NAND2  A=net2051 B=spare_02_sdfh_QN Y=eco_walk_ready5_n
use   spare_02_inv_0       INV    A=eco_walk_ready5_n Y=eco_walk_ready5
move rebuffer348 A net2051 eco_walk_ready5

# ============================================================================
# ID revision 3
# ============================================================================

# Bit 0 of the read data takes the ID term of bit 1 (_06624_ low) as well.
# _06622_ is bit 0's data inverted, ahead of the hold buffers.
use   spare_15_nand2_0     NAND2  A=_06622_ B=_06624_ Y=eco_rdata0         # id0, 9.7 um from its pins
move hold11567 A _06623_ eco_rdata0
