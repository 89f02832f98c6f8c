.. ----------------------------------------------------------------------------
.. r08_release.rst  Release 1.1: forwarded clock, capture mode, timing models
.. ----------------------------------------------------------------------------

=================================================================
Run r08: Release 1.1, Forwarded Clock, Capture Mode and Models
=================================================================

1 Run
=====

Run r08 rebuilt both levels from synthesis to GDS with ``make gds``, four
threads a layout session, after the locked limits moved the AXI and ``irq``
budgets to the ``axi_clk_out`` pin and added a capture mode. The RTL is
unchanged. Against release 1.0 it changes the top's functional constraints,
adds a capture mode at both levels, the forwarded clock's port driver, the
hold repair of the test modes, the balance of the top's clock against the
partitions, the scan enable's port buffer in the partition, the timing models
and their read-back, and a testbench run of the reset latencies. The trials
of sections 2 to 5 were judged with single-corner timing sessions on the
routed databases and with ``make checks-skew``. The release runs are in
section 8.

2 AXI at the forwarded clock
============================

A first timing of release 1.0's top with the AXI delays set against
``axi_clk_out`` at its pin, in one-corner sessions on its extracted
parasitics, gave the output hold misses below. The pin edge lay 293 ps after
the clock port at FF (late), while the AXI read data registers, behind a
clock gate with a short tree, were clocked at 214 ps (early). Eight BUFx2
delay buffers stood in front of a BUFx2 port buffer, added for the pin's
hold as a data output of shift mode.

=====================================  ==========  ==========  ==========
``s_axi_rdata[2]`` output hold (ps)    SS          TT          FF
=====================================  ==========  ==========  ==========
5 fF on ``axi_clk_out``                not timed   not timed   -8.2
20 fF on ``axi_clk_out``               -40.9       -32.4       -26.9
=====================================  ==========  ==========  ==========

Each fF on the pin moved the edge by 1.25 ps at FF through the BUFx2, and at
20 fF its transition was 125 ps at SS. The window in which the pin edge
could meet both its own test-mode hold and the outputs' hold without delay
on the outputs was about 22 ps wide at FF, less than the pin's own spread
between early and late arrival, so the fix is hold delay on the outputs.

The port driver is now a BUFx8, the delay buffers in front of it are added
as before, and the clock tree stage repairs the hold of the AXI outputs and
``irq`` against the pin edge with 50 ps to spare. The spare covers the
clock reconvergence credit that flat timing gives these checks and the top's
model can't (41 ps at SS). The functional constraints put 20 fF and a 50 ps
transition limit on the pin.

=====================================  ===================  ===================
Figure                                 Release 1.0 layout   Run r08
=====================================  ===================  ===================
Port driver of ``axi_clk_out``         BUFx2                BUFx8
Pin transition at 20 fF, SS            125 ps               40.9 ps
Late pin latency per fF, SS / FF       1.25 ps (FF)         0.85 / 0.44 ps
AXI output hold, flat, FF              -26.9 ps at 20 fF    +71.0 ps
AXI output hold, top's model, FF       not compared         +43.4 ps
=====================================  ===================  ===================

3 Capture mode
==============

The capture constraints, timed on release 1.0's layouts in one-corner
sessions, gave the misses below.

==========  =======================================================  =========
Level       Worst path                                               Slack, SS
==========  =======================================================  =========
Top         hold, ``rst_n`` to the core reset synchronizer's first   -49.1 ps
            stage
Top         hold, ``scan_en`` to ``u_axi.s_axi_rresp[0]/SE``         -45.6 ps
Top         setup, ``scan_en`` through the scan output gate to       -193.9 ps
            ``scan_out[1]``
Partition   hold, ``scan_en`` to the event queue's SE pins            -38.4 ps
Partition   setup, ``scan_en`` to ``scan_out[3]``                    -175.0 ps
==========  =======================================================  =========

The setup misses are the path from ``scan_en`` through each scan output's AND
gate, which takes both 2.0 ns budgets of a 5.0 ns period. The tester raises
``scan_en`` a period before it first strobes ``scan_out``, so that path has
two periods, and the scan shift testbench asserts that order at every strobe
(its bad input, ``+late_enable``, fails as it must). The hold misses are
repaired by the flow in every test mode: at the clock tree stage on
estimates, and at the ECO stage on the routed database, where each test
mode is repaired in turn and the turn is repeated while any mode is under
its margin.

The partition's ``scan_en`` comes through the top's buffer tree, which
reached the partition pins 169 ps after the mean clock arrival at the
earliest (FF) and 1,174 ps at the latest (SS). The partition's capture
constraints give it 100 ps and 3.5 ns, so its own hold needs no repair and
its layout stays as the functional flow left it, and the top times the true
arrival against the partition's arcs.

Sign-off then failed the partition's ``electrical`` check: the ``scan_en``
port met logic with no buffer, because the placement stage's port buffering
passes over inputs held by case analysis. The ECO stage now gives a port of
the test controls a buffer at its pin where its net meets anything else.

4 Clock balance
===============

The top's new netlist changed its clock tree, and the skew check failed on
the first rebuild. The tree builder balances the top's registers against the
latest register of each partition's view (195 ps from the pin at SS) while
the partition's mean lies 174 ps from it, and its routed tree spread the
top's registers over 58 ps at SS. The trials are given below, each on a
full rebuild of the top, with the figures of ``make checks-skew`` at SS.

=====================================================  =========  =========  ==========
Trial                                                  Whole      Top to     Pin spread
                                                                  mean
=====================================================  =========  =========  ==========
Tree builder alone, release 1.0's partition            103.6 ps   38.0 ps    9.2 ps
Partition pins delayed on placement estimates, to      100.0 ps   29.5 ps    18.5 ps
the top's mean
Tree evened by skew, pins delayed stage by stage       113.5 ps   51.4 ps    3.1 ps
and sized on estimates
As above, estimates corrected by a bias of 16 ps       103.4 ps   38.5 ps    4.9 ps
Early leaves raised on the routed tree, bias of 3 ps   84.4 ps    18.5 ps    5.7 ps
Partition pins sized again on the routed tree, the     83.9 ps    18.5 ps    4.9 ps
middle taken as the skew check takes it (release)
=====================================================  =========  =========  ==========

Placement and global-route estimates read the top's leaves 16 to 23 ps later
against the partition pins than extraction after routing, and do not show
which leaves come out early: at the clock tree stage the top's registers
spread over 31 ps, after routing over 58 ps. The router's own even-out of the
routed tree (``repair_clock_tree`` by skew alone) undid its round. The fix
that held is at the ECO stage, on the extracted tree: a delay buffer goes in
front of each leaf buffer whose earliest register lies more than 28 ps under
the latest, and the last delay stage in front of each partition pin is sized
again to bring the partition's mean nearest the middle of the top's
registers.

5 Timing models
===============

The router writes an output that carries a generated clock with no arc and
no message, so the top's models are written with the divided clock defined
at the clock multiplexer, past its branch to ``axi_clk_out``. The functional
model then has a ``clk`` to ``axi_clk_out`` arc through the divider. Each
corner has a functional and a test model, the test model written from the
capture constraints. The read-back compares every port group's inputs and
outputs, setup and hold, in each of the three modes at SS, TT and FF, with
flat timing of both netlists. A guard band of 2 ps on the checks and 5 ps on
the early delays is applied to the written models, because without it the
read-back found setup up to 1.1 ps and hold up to 4.0 ps kinder than flat
timing. The figures are in the integration notes, section 14.4.

6 Worst paths
=============

``make worst-paths`` lists the five worst setup paths at SS and hold paths at
FF of each level and mode, on the final databases of the release build, one
line each: level, mode, check, corner, slack in ps, logic levels, start and
end. It times them with the router's own timer on its own extraction, so
its slacks differ by a few ps from sign-off's, which extracts afresh.

::

    scrb_subch func    setup SS    16.4  24  u_mgmt.u_cnt_flop.g_count[3].value[2]$_SDFF_PP0_/QN -> u_mgmt.u_evt_fifo.entry0[37]$_SDFFE_PP0P_/D
    scrb_subch func    setup SS    16.5  24  u_mgmt.u_cnt_flop.g_count[5].value[4]$_SDFF_PP0_/QN -> u_mgmt.u_evt_fifo.entry1[37]$_DFFE_PP_/D
    scrb_subch func    setup SS    16.9  24  u_mgmt.u_cnt_flop.g_count[3].value[2]$_SDFF_PP0_/QN -> u_mgmt.u_evt_fifo.entry0[36]$_SDFFE_PP0P_/D
    scrb_subch func    setup SS    17.2  24  u_mgmt.u_cnt_flop.g_count[5].value[4]$_SDFF_PP0_/QN -> u_mgmt.u_evt_fifo.entry1[34]$_DFFE_PP_/D
    scrb_subch func    setup SS    17.2  24  u_mgmt.u_cnt_flop.g_count[3].value[2]$_SDFF_PP0_/QN -> u_mgmt.u_evt_fifo.entry0[35]$_SDFFE_PP0P_/D
    scrb_subch func    hold  FF     6.5   0  u_dec.rsp_data[109]$_DFF_P_/QN -> u_dec.p1_syndrome0[16]$_DFF_P_/SI
    scrb_subch func    hold  FF     6.6   0  u_wbq.g_entry[11].address[30]$_DFF_P_/QN -> u_wbq.g_entry[19].address[7]$_DFF_P_/SI
    scrb_subch func    hold  FF     6.7   0  u_dec.record_reserved$_SDFFE_PP0P_/QN -> u_wbq.g_entry[21].address[32]$_DFF_P_/SI
    scrb_subch func    hold  FF     6.9   0  u_wbq.g_entry[22].address[2]$_DFF_P_/QN -> u_wbq.g_entry[21].address[1]$_DFF_P_/SI
    scrb_subch func    hold  FF     7.1   0  u_dec.p2_raw_data[239]$_DFF_P_/QN -> u_dec.p3_data[247]$_DFF_P_/SI
    scrb_subch shift   setup SS  2028.8   7  snp_addr[22] -> u_wbq.snoop_gate$_SDFF_PP0_/D
    scrb_subch shift   setup SS  2035.9   8  wb_ready -> u_wbq.head[18]$_SDFFE_PP0P_/D
    scrb_subch shift   setup SS  2037.3   8  wb_ready -> u_wbq.head[19]$_SDFFE_PP0P_/D
    scrb_subch shift   setup SS  2037.4   8  wb_ready -> u_wbq.head[16]$_SDFFE_PP0P_/D
    scrb_subch shift   setup SS  2039.6   7  pat_ready -> u_patrol_fwd.pat_addr[10]$_SDFFE_PP0P_/D
    scrb_subch shift   hold  FF     6.5   0  u_dec.rsp_data[109]$_DFF_P_/QN -> u_dec.p1_syndrome0[16]$_DFF_P_/SI
    scrb_subch shift   hold  FF     6.6   0  u_wbq.g_entry[11].address[30]$_DFF_P_/QN -> u_wbq.g_entry[19].address[7]$_DFF_P_/SI
    scrb_subch shift   hold  FF     6.7   0  u_dec.record_reserved$_SDFFE_PP0P_/QN -> u_wbq.g_entry[21].address[32]$_DFF_P_/SI
    scrb_subch shift   hold  FF     6.9   0  u_wbq.g_entry[22].address[2]$_DFF_P_/QN -> u_wbq.g_entry[21].address[1]$_DFF_P_/SI
    scrb_subch shift   hold  FF     7.1   0  u_dec.p2_raw_data[239]$_DFF_P_/QN -> u_dec.p3_data[247]$_DFF_P_/SI
    scrb_subch capture setup SS   387.5   7  scan_en -> u_dec.u_gate_p4.u_icg/SE
    scrb_subch capture setup SS   514.3   5  scan_en -> u_mgmt.u_cnt_bank.u_gate_held1.u_icg/SE
    scrb_subch capture setup SS   514.3   5  scan_en -> u_mgmt.u_cnt_bank.u_gate_held0.u_icg/SE
    scrb_subch capture setup SS   537.5   7  scan_en -> u_wbq.g_entry[26].address[14]$_DFF_P_/SE
    scrb_subch capture setup SS   537.5   7  scan_en -> u_wbq.g_entry[26].address[15]$_DFF_P_/SE
    scrb_subch capture hold  FF     6.5   0  u_dec.rsp_data[109]$_DFF_P_/QN -> u_dec.p1_syndrome0[16]$_DFF_P_/SI
    scrb_subch capture hold  FF     6.6   0  u_wbq.g_entry[11].address[30]$_DFF_P_/QN -> u_wbq.g_entry[19].address[7]$_DFF_P_/SI
    scrb_subch capture hold  FF     6.7   0  u_dec.record_reserved$_SDFFE_PP0P_/QN -> u_wbq.g_entry[21].address[32]$_DFF_P_/SI
    scrb_subch capture hold  FF     6.9   0  u_wbq.g_entry[22].address[2]$_DFF_P_/QN -> u_wbq.g_entry[21].address[1]$_DFF_P_/SI
    scrb_subch capture hold  FF     7.1   0  u_dec.p2_raw_data[239]$_DFF_P_/QN -> u_dec.p3_data[247]$_DFF_P_/SI
    scrb_top   func    setup SS    36.9  27  g_lane[2].u_walker.end_addr[1]$_SDFFE_PP0P_/QN -> g_lane[2].u_walker.walk_addr[6]$_SDFF_PP0_/D
    scrb_top   func    setup SS    40.2  27  g_lane[2].u_walker.end_addr[1]$_SDFFE_PP0P_/QN -> g_lane[2].u_walker.walk_addr[2]$_SDFF_PP0_/D
    scrb_top   func    setup SS    40.3  27  g_lane[2].u_walker.end_addr[1]$_SDFFE_PP0P_/QN -> g_lane[2].u_walker.walk_addr[22]$_SDFF_PP0_/D
    scrb_top   func    setup SS    40.5  27  g_lane[2].u_walker.end_addr[1]$_SDFFE_PP0P_/QN -> g_lane[2].u_walker.walk_addr[3]$_SDFF_PP0_/D
    scrb_top   func    setup SS    40.9  27  g_lane[2].u_walker.end_addr[1]$_SDFFE_PP0P_/QN -> g_lane[2].u_walker.walk_addr[14]$_SDFF_PP0_/D
    scrb_top   func    hold  FF    14.0   0  g_lane[5].u_port.u_pipe_evt.out_data[27]$_SDFF_PP0_/QN -> g_lane[5].u_port.u_pipe_evt.out_data[29]$_SDFF_PP0_/SI
    scrb_top   func    hold  FF    14.1   0  g_lane[5].u_port.pipe_req_addr[7]$_SDFF_PP0_/QN -> g_lane[5].u_port.tick$_SDFF_PP0_/SI
    scrb_top   func    hold  FF    14.3   0  g_lane[1].u_port.csr_req_wdata[30]$_SDFF_PP0_/QN -> g_lane[1].u_port.csr_req_wdata[29]$_SDFF_PP0_/SI
    scrb_top   func    hold  FF    14.4   0  g_lane[3].u_port.master_rsp_rdata[8]$_SDFF_PP0_/QN -> g_lane[3].u_port.master_rsp_rdata[6]$_SDFF_PP0_/SI
    scrb_top   func    hold  FF    14.4   0  g_lane[1].u_port.csr_req_wdata[26]$_SDFF_PP0_/QN -> g_lane[1].u_port.csr_req_wdata[30]$_SDFF_PP0_/SI
    scrb_top   shift   setup SS   795.7   5  rst_n -> u_reset.u_core_rst_sync.sync_stage1$_DFF_P_/D
    scrb_top   shift   setup SS   830.7   5  ref_rst_n -> u_reset.u_ref_rst_sync.sync_stage1$_DFF_P_/D
    scrb_top   shift   setup SS   848.7   4  axi_rst_n -> u_reset.u_axi_rst_sync.sync_stage1$_DFF_P_/D
    scrb_top   shift   setup SS  2460.9  10  u_axi.s_axi_rdata[24]$_SDFF_PP0_/QN -> s_axi_rdata[24]
    scrb_top   shift   setup SS  2461.5  10  u_axi.s_axi_rdata[30]$_DFF_P_/QN -> s_axi_rdata[30]
    scrb_top   shift   hold  FF     8.8   4  s_axi_bready -> u_axi.s_axi_bvalid$_DFFE_PP_/D
    scrb_top   shift   hold  FF     8.9   4  s_axi_wdata[16] -> u_axi.req_wdata[16]$_DFF_P_/D
    scrb_top   shift   hold  FF     9.0   4  s_axi_wdata[29] -> u_axi.req_wdata[29]$_DFF_P_/D
    scrb_top   shift   hold  FF     9.5   4  s_axi_wdata[25] -> u_axi.req_wdata[25]$_DFF_P_/D
    scrb_top   shift   hold  FF     9.6   4  s_axi_araddr[4] -> u_axi.req_addr[4]$_DFF_P_/D
    scrb_top   capture setup SS   757.5  14  scan_en -> u_subch3/scan_en
    scrb_top   capture setup SS   848.9  14  scan_en -> u_subch0/scan_en
    scrb_top   capture setup SS   989.6  12  scan_en -> u_subch1/scan_en
    scrb_top   capture setup SS  1213.9   9  scan_en -> u_subch5/scan_en
    scrb_top   capture setup SS  1334.0   8  scan_en -> u_subch2/scan_en
    scrb_top   capture hold  FF     8.8   4  s_axi_bready -> u_axi.s_axi_bvalid$_DFFE_PP_/D
    scrb_top   capture hold  FF     8.9   4  s_axi_wdata[16] -> u_axi.req_wdata[16]$_DFF_P_/D
    scrb_top   capture hold  FF     9.0   4  s_axi_wdata[29] -> u_axi.req_wdata[29]$_DFF_P_/D
    scrb_top   capture hold  FF     9.5   4  s_axi_wdata[25] -> u_axi.req_wdata[25]$_DFF_P_/D
    scrb_top   capture hold  FF     9.6   4  s_axi_araddr[4] -> u_axi.req_addr[4]$_DFF_P_/D

Partition, functional setup. The worst paths run 24 logic levels from a
rank and device counter (``u_cnt_flop``) through its threshold compare and
the event merge into the event buffer's first entry. They are limited by
logic depth, not by wire. What would be tried next is a register after the
threshold compare, an RTL change with a review row of its own, or the
counter flops placed beside the event buffer.

Partition, hold in every mode. The worst ends are scan inputs fed straight
from the previous flop of the chain, with no logic between, repaired to the
3 ps margin of the routed repair and the ECO stage. A higher margin would
change the partition's views and with them the top's balance (specification,
section 9).

Partition, shift setup and capture setup. Shift setup is bound by the input
budgets of 2.5 ns, with over 2 ns to spare. Capture setup is bound by the
scan enable's 3.5 ns budget and its tree to the clock-gate and scan-enable
pins, with 388 ps to spare at SS.

Top, functional setup. The worst paths run 27 logic levels inside one patrol
walker, from its end address through the range compare and the address
step to its next address. They too are limited by logic depth. The next step
is the same as in the partition: a pipeline stage in the walker's compare,
which the frozen RTL leaves for a later release.

Top, hold. The functional mode's worst ends are scan inputs in the partition
port pipelines, at 14 ps. In shift and capture mode the worst ends are AXI
inputs, timed there against ``clk`` with the test modes' zero minimum
delay, repaired to the ECO stage's 3 ps margin and left at 9 ps by routing.

Top, shift and capture setup. Shift setup is bound by the reset ports' 1 ns
bound (796 ps to spare). Capture setup is bound by ``scan_en`` through the
top's scan enable tree to the partition pins, 14 cells deep with the hold
buffers at its root, with 758 ps to spare at SS.

7 Reset latencies
=================

The testbench run ``reset_timing`` measures the cycles from each reset at its
port to each output that it clears and to its working value after the
release, and checks every figure against one table. With the table shifted
by one cycle the run fails (``make reset-timing-bad``). The figures are in the
interface specification, section 4.6. The sign-off command allows twelve
bench runs, so the run is listed with ``resets`` in one entry
(``+test=resets,reset_timing``).

8 Sign-off of the working build
==============================

The sign-off command ran on the working build at both levels with
``--record``, which wrote the figures of ``runs/signoff.csv``, and ended::

    SIGNOFF PASS scrb_subch: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS scrb_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The worst slacks of each mode are given below (sign-off's figures, in ps).

==========  =======  ============  ============  ============  ============
Level       Mode     Setup, SS     Hold, SS      Hold, TT      Hold, FF
==========  =======  ============  ============  ============  ============
Partition   func     +24.5         +18.5         +11.4         +6.1
Partition   shift    +2,033.9      +18.5         +11.4         +6.1
Partition   capture  +407.3        +18.5         +11.4         +6.1
Top         func     +46.1         +35.8         +22.1         +12.3
Top         shift    +797.2        +35.8         +16.9         +5.5
Top         capture  +770.7        +35.8         +16.9         +5.5
==========  =======  ============  ============  ============  ============

Against release 1.0 (run r06) the figures moved as below.

========================================  ===============  ===============
Figure                                    Release 1.0      Release 1.1
========================================  ===============  ===============
Partition setup, SS                       +25.4 ps         +24.5 ps
Partition hold, FF                        +6.2 ps          +6.1 ps
Top setup, SS                             +64.1 ps         +46.1 ps
Top hold, FF (worst mode)                 +12.4 ps         +5.5 ps
Skew across the hierarchy, SS             89.2 ps          83.9 ps
Skew classes, SS                          49.1, 9.8, 18.8  49.8, 4.9, 18.5
Top drop, VDD and VSS                     0.59%, 0.47%     0.53%, 0.46%
Partition drop, VDD and VSS               0.70%, 0.75%     0.70%, 0.79%
Power of the block on the workload, TT    137.3 mW         137.3 mW
Modes signed off                          func, shift      func, shift,
                                                           capture
========================================  ===============  ===============

The own checks printed only ``ok`` lines::

    ok    flat SS: setup WNS 16.4 ps TNS 0.0 ps, hold WNS 19.8 ps TNS 0.0 ps
    ok    flat FF: setup WNS 321.8 ps TNS 0.0 ps, hold WNS 6.5 ps TNS 0.0 ps
    ok    skew SS: 83.9 ps (limit 100), top to partition 83.9 ps, split 49.8 / 4.9 / 18.5 ps
    ok    skew TT: 62.5 ps (limit 100), top to partition 60.3 ps, split 37.8 / 5.2 / 11.8 ps
    ok    skew FF: 54.6 ps (limit 100), top to partition 49.4 ps, split 33.5 / 5.0 / 9.3 ps
    ok    slvt: 1.3% of 173147 cells over all levels, limit 28% at every level
    ok    scan scrb_top (final.v): 52 chains shift 96 bits each, lengths as traced


9 Release runs
==============

Release 1.1 is commit a63ba58. A fresh clone of it, with an empty build
folder and an empty home folder, ran ``make signoff SIGNOFF_JOBS=8``, which
synthesized and laid out both levels to GDS, ran the sign-off command on the
partition and then on the top, and then ``make -k checks``. It took 46.3
minutes, and its final DEFs equal those of the working build byte for byte
(partition f9ed827c, top 5d35a281). Both runs compared their figures with
``runs/signoff.csv`` and ended::

    SIGNOFF PASS scrb_subch: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS scrb_top: 29 passed; not applicable: lock, frozen, antenna,
    rebuilt, faults

The lock check does not apply in a clone that stands alone. The own checks
printed only ``ok`` lines, with the figures of section 8. In the same clone
``signoff run NAME.toml --release -j 8`` took 15.0 minutes for the partition
and 32.1 for the top, and ended with the same two verdicts. ``make handoff``
then wrote the views of both levels in 108 s and read the top's back::

    handoff-check: PASS in func capture shift at SS TT FF

It printed 158 ``ok`` lines and no miss. ``make handoff-bad`` eased the
hold of ``mc2_snp_addr[7]`` and the delay to ``mc3_wb_data[17]`` in the FF
model, and the read-back failed on exactly those two ports, as it must. The
hand-off of the top holds the files below (``MANIFEST.txt``, sizes in
bytes).

==============================  ============
File                            Bytes
==============================  ============
``scrb_top.def``                  93,963,804
``scrb_top.gds``                 127,237,746
``scrb_top.lef``                   1,187,283
``scrb_top.odb``                 223,440,566
``scrb_top.v``                    29,826,080
``scrb_top_SS.lib``               18,123,544
``scrb_top_TT.lib``               17,749,794
``scrb_top_FF.lib``               17,892,402
``scrb_top_test_SS.lib``          18,122,953
``scrb_top_test_TT.lib``          17,752,976
``scrb_top_test_FF.lib``          17,894,356
``scrb_top_SS.spef``              20,803,904
``scrb_top_TT.spef``              20,803,946
``scrb_top_FF.spef``              20,803,945
``scrb_top_func.sdc``                  6,323
``scrb_top_capture.sdc``               4,327
``scrb_top_shift.sdc``                 3,671
``scrb_top_rules.rpt``                18,437
``rules.tcl``                          4,095
``south_order.txt``                   13,805
==============================  ============

10 Continuous integration time
==============================

``.ci/run`` ran on a fresh clone with an empty home folder, on an otherwise
idle machine, and passed. On commit f045df0 it took 25.6 minutes (1,538 s),
over the 20 minutes aimed at. The layout half (both flows to detailed
placement, equivalence, the floorplan checks and the early constraint
checks) ended after about 19 minutes, while the sign-off command's bench and
mutant runs went one after the other: partition bench 240 s, top bench
259 s, partition mutants 278 s and top mutants 752 s.

Commit bbb58f9 runs each level's bench and mutants in a chain of its own
beside the layout, the top's mutants first, at four threads each, which
drops no check. On a fresh clone with an empty home folder on the idle
machine it passed in 16.6 minutes (995 s), within the aim.

11 Not checked
==============

The following were not run or not checked in this run.

* The worst-path report times with the router's timer, whose slacks differ
  by a few ps from sign-off's.
* The skew check measures the functional mode only. The test modes rest on
  sign-off's setup and hold at 5.0 ns.
* The clock-leaf and partition-pin repair of the ECO stage measures at SS
  only, and the skew check was read at TT and FF afterwards.
* The top's models were read back in a parent that takes every pin out to a
  port, not in a chip. The chip's constraints of the integration notes,
  section 14.3, were run only in that parent.
* The partition's timing models are written but not read back.
* The reset latency run asserts the AXI reset in one phase of ``axi_clk``
  only, so its ``clk`` counts for that reset hold for that phase.
* The sign-off command's drc deck samples its own windows of each level.
* The protocol models (``make model``) were not run again, because the RTL
  did not change.
