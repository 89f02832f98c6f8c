# ----------------------------------------------------------------------------
# scrb_top.intent  Revision 3 of the top in spare cells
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
cell hold_read_n    NAND2  A=_04895_ B=eco_hold Y=eco_hold_read_n
cell rdata1_n       NAND2  A=_06849_ B=eco_hold_read_n Y=eco_rdata1_n
cell rdata1         INV    A=eco_rdata1_n Y=eco_rdata1
move _15600_ C _06849_ eco_rdata1

use   spare_14_sdfh        SDFH   D=eco_hold_next
cell hold_write_n   NAND2  A=_04895_ B=_04886_ Y=eco_hold_write_n
cell hold_write     INV    A=eco_hold_write_n Y=eco_hold_write
cell hold           INV    A=spare_14_sdfh_QN Y=eco_hold
cell hold_set_n     NAND2  A=eco_hold_write B=_04580_ Y=eco_hold_set_n
cell hold_keep_n    NAND2  A=eco_hold_write_n B=eco_hold Y=eco_hold_keep_n
cell hold_next      AOI21  A1=eco_hold_set_n A2=eco_hold_keep_n B=_03375_ Y=eco_hold_next


# ============================================================================
# Walker offers withheld while PAT_HOLD is 1
# ============================================================================

# Each lane holds PAT_HOLD in a spare flop of its own beside the partition's
# pins, one cycle late, and its QN gates the lane: walk_valid becomes
# valid & !hold at the partition and walk_ready becomes ready & !hold at the
# walker. PAT_HOLD reaches lanes 0, 1, 4 and 5 through a buffer on their
# side of the strip. Each lane's flop and gates come from the one cluster
# nearest its partition's walk_valid pin and its walker.
cell hold_west      BUF    A=eco_hold Y=eco_hold_west
cell hold_east      BUF    A=eco_hold Y=eco_hold_east

use   spare_03_sdfh        SDFH   D=eco_hold_west
use   spare_03_nand2_1     NAND2  A=net2097 B=spare_03_sdfh_QN Y=eco_walk_valid0_n
use   spare_03_inv_1       INV    A=eco_walk_valid0_n Y=eco_walk_valid0
move u_subch0 walk_valid net2097 eco_walk_valid0
use   spare_03_nand2_0     NAND2  A=_03837_ B=spare_03_sdfh_QN Y=eco_walk_ready0_n
use   spare_03_inv_0       INV    A=eco_walk_ready0_n Y=eco_walk_ready0
move rebuffer524 A _03837_ eco_walk_ready0

use   spare_05_sdfh        SDFH   D=eco_hold_west
use   spare_05_nand2_1     NAND2  A=net838 B=spare_05_sdfh_QN Y=eco_walk_valid1_n
use   spare_05_inv_1       INV    A=eco_walk_valid1_n Y=eco_walk_valid1
move u_subch1 walk_valid net838 eco_walk_valid1
use   spare_05_nand2_0     NAND2  A=_03462_ B=spare_05_sdfh_QN Y=eco_walk_ready1_n
use   spare_05_inv_0       INV    A=eco_walk_ready1_n Y=eco_walk_ready1
move remap9079 B _03462_ eco_walk_ready1

use   spare_13_sdfh        SDFH   D=eco_hold
use   spare_13_nand2_1     NAND2  A=net848 B=spare_13_sdfh_QN Y=eco_walk_valid2_n
use   spare_13_inv_1       INV    A=eco_walk_valid2_n Y=eco_walk_valid2
move u_subch2 walk_valid net848 eco_walk_valid2
use   spare_13_nand2_0     NAND2  A=_03762_ B=spare_13_sdfh_QN Y=eco_walk_ready2_n
use   spare_13_inv_0       INV    A=eco_walk_ready2_n Y=eco_walk_ready2
move remap9080 B _03762_ eco_walk_ready2

use   spare_17_sdfh        SDFH   D=eco_hold
use   spare_17_nand2_1     NAND2  A=_04167_ B=spare_17_sdfh_QN Y=eco_walk_valid3_n
use   spare_17_inv_1       INV    A=eco_walk_valid3_n Y=eco_walk_valid3
move u_subch3 walk_valid _04167_ eco_walk_valid3
use   spare_17_nand2_0     NAND2  A=_03612_ B=spare_17_sdfh_QN Y=eco_walk_ready3_n
use   spare_17_inv_0       INV    A=eco_walk_ready3_n Y=eco_walk_ready3
move _13325_ B _03612_ eco_walk_ready3

use   spare_10_sdfh        SDFH   D=eco_hold_east
use   spare_10_nand2_1     NAND2  A=net13582 B=spare_10_sdfh_QN Y=eco_walk_valid4_n
use   spare_10_inv_1       INV    A=eco_walk_valid4_n Y=eco_walk_valid4
move u_subch4 walk_valid net13582 eco_walk_valid4
use   spare_10_nand2_0     NAND2  A=_03537_ B=spare_10_sdfh_QN Y=eco_walk_ready4_n
use   spare_10_inv_0       INV    A=eco_walk_ready4_n Y=eco_walk_ready4
move rebuffer284 A _03537_ eco_walk_ready4

use   spare_02_sdfh        SDFH   D=eco_hold_east
use   spare_02_nand2_1     NAND2  A=net1938 B=spare_02_sdfh_QN Y=eco_walk_valid5_n
use   spare_02_inv_1       INV    A=eco_walk_valid5_n Y=eco_walk_valid5
move u_subch5 walk_valid net1938 eco_walk_valid5
use   spare_02_nand2_0     NAND2  A=_03687_ B=spare_02_sdfh_QN Y=eco_walk_ready5_n
use   spare_02_inv_0       INV    A=eco_walk_ready5_n Y=eco_walk_ready5
move rebuffer2051 A _03687_ eco_walk_ready5

# ============================================================================
# ID revision 3
# ============================================================================

# Bit 0 of the read data takes the ID term of bit 1 (_06624_ low) as well.
# _06622_ is bit 0's data inverted, ahead of the hold buffers.
cell id0            NAND2  A=_06622_ B=_06624_ Y=eco_rdata0
move hold11567 A _06623_ eco_rdata0
