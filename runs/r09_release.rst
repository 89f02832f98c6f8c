.. ----------------------------------------------------------------------------
.. r09_release.rst  Release 1.2: pass completion as an ECO on the routed top
.. ----------------------------------------------------------------------------

===============================================================
Run r09: Release 1.2, Pass Completion as a Functional ECO
===============================================================

1 Run
=====

Run r09 rebuilt release 1.1 with ``make gds`` and applied the release 1.2
change (the specification, section 12) to its routed top with ``make
eco-gds``. The rebuilt top's final DEF equals run r08's byte for byte (MD5
``5d35a281``, the partition's ``f9ed827c``). The patched RTL was synthesized
with the release's script: 10,425 cells, 3,443 of them registers, against
release 1.1's 10,385 and 3,430. The ECO stage took 1.5 minutes at four and
eight threads. The sign-off figures below come from the sign-off command's
run of ``signoff/scrb_top_eco.toml`` on the working build, with the
partition's own run beside it. The release runs of section 9, on a clean
clone, gave the same figures, and the ECO'd top's final DEF of both builds
is the same file (MD5 ``542c5e52``).

2 Patch
=======

The patch is computed from the layout's and the patched netlist's
connectivity by ``scripts/eco_patch.py``. Registers are matched by RTL name
without the cell-type suffix. The list of patched registers is
``eco/registers.txt``, and the script stops on any register of the patched
netlist that it leaves unmatched (``make eco-bad`` shows it stop when
``u_regfile.pass_done[5]`` is left out). Every net of the layout that the
patch reuses, and every decomposition of a changed register's next state,
is proved by the SMT solver over both cones with every register, port and
macro pin free.

Signatures first found the read-data cones of the patched netlist built
differently from the layout's, so a plain copy of each changed register's
cone from the top down took 202 cells. Decomposing each new next state f
around the layout's D net g, as f = (g and not q) or t with q and t small
products proved by the solver, took the read data from 119 to 31 cells. A
first sign-off of ``equiv`` then found ``u_regfile.rdata[31]`` different
from the patched netlist where the RTL leaves the walker lane index 6 or 7
open, so that register is patched too (10 cells). No net of the layout with
wire on M7 takes or loses a pin.

The cells added by the patch and its repair are given below (patch.json and
the sign-off command's ``frozen`` figures).

=======================================  =====  ==================================
Logic                                    Cells  Estimate (specification, 12.2)
=======================================  =====  ==================================
Pass-end flops and compare tops          6+45   12
``PAT_DONE`` flops and next state        6+19   24
``IRQ_ENABLE[2]`` flop and its load      1+4    4
``irq_pending`` next state               2      4
Read data, bits [5:0] and bit 31         41     25
``ID`` revision bits                     3      3
Hold and setup repair                    17     20
Added in all                             144    about 92 (goal at most 184)
Removed                                  1      ``_17647_``, the old
                                                ``irq_pending`` gate
Resized, moved                           0, 0
Nets routed again                        405
=======================================  =====  ==================================

The layout has no net with the whole ``walk_addr >= end_addr`` function of
any walker, because synthesis merged the compare's last stage into the
address step, so the top of each compare (5 to 10 cells) is copied beside
its walker and reads the compare's existing intermediate nets, as the
review's R16 allows.

3 Places, clock and scan
========================

New cells start at the middle of the cells they connect to, the new flops
at the middle of their unit's registers, and are legalized with every cell
of the release locked. Blockages keep them off the lowest wires of nets
that reach M7. The largest legalizing move was 11.3 um.

Each new flop takes the nearest ungated leaf of ``clk`` whose extracted
arrival lies within 5 ps of the partitions' mean (356.7 ps at SS), measured
before routing. The leaves taken lay 1.7 to 4.9 ps under the mean and 2.7
ps over it. The 13 flops went into the top's four chains, shortest chain
first, behind the nearest flop that is no synchronizer's first stage: 858,
857, 858 and 857 flops became 860, 861, 861 and 861.

4 Routing
=========

The router moves neighbouring wires to make way, upper layers included. A
first route of the changed nets on the patched database with every net
limited to M2 to M6 had 1,989 nets with M7 wire routed again, and with the
range set on the changed nets alone it still moved 158 other nets and 41
M7 shapes, which ``frozen`` failed. The changed nets are now routed in a
session of their own from the DEF, in which every other net's wires are
special wires, except wires on M1 to M3 over a new cell of a net that does
not reach M7, and the routed nets are spliced back into the patched DEF.
The first route closed with no violation in six iterations, the second,
after repair, in five. ``frozen`` then found M7 to M9 and their vias
unchanged.

Against release 1.1's DEF, 260 existing nets have new wires: 210 nets that
the patch or the repair changed, and 50 nets that were freed over new cells
and moved on M1 to M3 for pin access. None of them reaches M7. With the 143
new nets, the sign-off command counts 405 nets routed again.

5 Timing
========

Setup and hold per mode at SS, TT and FF, before (run r08) and after, are
given below in ps, from the sign-off command's ``slack`` check.

==================  ========  ========  ========  ========  ========  ========
Check               SS r08    SS r09    TT r08    TT r09    FF r08    FF r09
==================  ========  ========  ========  ========  ========  ========
setup, func         +46.1     +41.1     +236.2    +234.6    +324.1    +322.7
hold, func          +35.8     +37.5     +22.1     +22.1     +12.3     +12.3
setup, shift        +797.2    +797.2    +869.7    +869.7    +906.2    +906.2
hold, shift         +35.8     +32.1     +16.9     +16.2     +5.5      +5.3
setup, capture      +770.7    +769.0    +1486.2   +1485.0   +1880.5   +1879.8
hold, capture       +35.8     +32.1     +16.9     +16.2     +5.5      +5.3
==================  ========  ========  ========  ========  ========  ========

The worst setup paths of the walkers, from their address, end and start
registers (``make eco-walker-paths``, the router's timer at SS), are given
below.

=============================================================================  =========  =========
Path                                                                           r08        r09
=============================================================================  =========  =========
``g_lane[2].u_walker.end_addr[1]`` to ``g_lane[2].u_walker.walk_addr[6]``      +36.9 ps   +31.9 ps
``g_lane[2].u_walker.end_addr[1]`` to ``g_lane[2].u_walker.walk_addr[2]``      +40.2 ps   +35.2 ps
``g_lane[2].u_walker.end_addr[1]`` to ``g_lane[2].u_walker.walk_addr[22]``     +40.3 ps   +35.3 ps
=============================================================================  =========  =========

The copied compare top of lane 2 loads one intermediate net of that path,
an AO221 whose fan-out rose from 1 to 2 (0.9 to 2.2 fF), and the leaf that
took lane 2's new flop arrives 2.8 ps later. The stage first lost 10.4 ps
there, and its setup repair of the changed logic towards 35 ps won back 5.0
ps with 7 buffers. The repair's hold pass put 10 buffers on the new flops'
scan inputs, where a new flop on another leaf than its predecessor missed
hold by 14.1 ps at FF.

6 Own checks
============

``make eco-checks`` ran the project's own checks on the ECO'd top with the
release's partition.

::

    ok    flat SS: setup WNS 16.4 ps TNS 0.0 ps, hold WNS 19.8 ps TNS 0.0 ps
    ok    flat FF: setup WNS 322.0 ps TNS 0.0 ps, hold WNS 6.5 ps TNS 0.0 ps
    ok    skew SS: 83.1 ps (limit 100), top to partition 83.1 ps, split 49.8 / 5.4 / 17.4 ps
    ok    slvt: 1.3% of 173283 cells over all levels, limit 28% at every level
    ok    padding: all 5646 cells with 5 or more signal pins keep 1 site each side
    ok    reserved tracks: no routing on 2638 reserved tracks, one in 4 of M7
    ok    fourstate netlist: 53 control outputs known for 400 cycles after reset
    ok    scan scrb_top (final.v): 52 chains shift 96 bits each, lengths as traced

The skew classes at SS are 49.8, 5.4 and 17.4 ps against run r08's 49.8,
4.9 and 18.5 ps. Before the changed nets were routed, ``make
eco-skew-before-route`` read 83.9 ps at SS with classes of 49.8, 4.9 and
18.5 ps, on the release's extracted wires with no wire yet on the new
branches. The same check on placement estimates of the whole top read 147.5
ps, because estimates misjudge the top's routed tree (Run r08, section 4),
so it is not used.

Static IR drop on the workload, the partitions' power counted, is 0.527% on
VDD and 0.461% on VSS (release 1.1: 0.527% and 0.461%), and power is 137.4
mW at TT (release 1.1: 137.3 mW). The SRAMs have a typical view only, so
both are estimates.

7 Sign-off
==========

The first full run failed ``grid``: the fill stage's fillers had no supply
pins on a net, because the database read back from the spliced DEF carried
no rules of global connection. The read-back stage now gives them again. It
also failed ``levels``, because the partition's GDS had been streamed again
by the rebuild and no run of its own had judged it. With the partition's
run beside it and the fix, every check passes (30 in the release run),
among them
``frozen`` (no change to ports, pins, pin order, outline, placement but the
one listed removal, clock tree but the 13 listed flops, or M7 to M9),
``equiv``, ``rtl``, ``gatesim`` on the twelve runs, ``drc`` and ``lvs``.

8 Worst paths
=============

``make worst-paths BUILD=build/eco CHECK_LEVELS=scrb_top`` lists the five
worst setup paths at SS and hold paths at FF of the ECO'd top in each mode,
with the router's own timer on its own extraction: level, mode, check,
corner, slack in ps, logic levels, start and end.

::

    scrb_top   func     setup  SS          31.9     27  g_lane[2].u_walker.end_addr[1]$_SDFFE_PP0P_/QN -> g_lane[2].u_walker.walk_addr[6]$_SDFF_PP0_/D
    scrb_top   func     setup  SS          35.2     27  g_lane[2].u_walker.end_addr[1]$_SDFFE_PP0P_/QN -> g_lane[2].u_walker.walk_addr[2]$_SDFF_PP0_/D
    scrb_top   func     setup  SS          35.3     27  g_lane[2].u_walker.end_addr[1]$_SDFFE_PP0P_/QN -> g_lane[2].u_walker.walk_addr[22]$_SDFF_PP0_/D
    scrb_top   func     setup  SS          35.5     27  g_lane[2].u_walker.end_addr[1]$_SDFFE_PP0P_/QN -> g_lane[2].u_walker.walk_addr[3]$_SDFF_PP0_/D
    scrb_top   func     setup  SS          35.9     27  g_lane[2].u_walker.end_addr[1]$_SDFFE_PP0P_/QN -> g_lane[2].u_walker.walk_addr[14]$_SDFF_PP0_/D
    scrb_top   func     hold   FF          12.8      0  g_lane[3].u_port.u_port_evt.out_data[34]$_SDFF_PP0_/QN -> g_lane[3].u_port.u_port_evt.in_ready$_SDFF_PP0_/SI
    scrb_top   func     hold   FF          14.0      0  g_lane[5].u_port.u_pipe_evt.out_data[27]$_SDFF_PP0_/QN -> g_lane[5].u_port.u_pipe_evt.out_data[29]$_SDFF_PP0_/SI
    scrb_top   func     hold   FF          14.1      0  g_lane[5].u_port.pipe_req_addr[7]$_SDFF_PP0_/QN -> g_lane[5].u_port.tick$_SDFF_PP0_/SI
    scrb_top   func     hold   FF          14.3      0  g_lane[1].u_port.csr_req_wdata[30]$_SDFF_PP0_/QN -> g_lane[1].u_port.csr_req_wdata[29]$_SDFF_PP0_/SI
    scrb_top   func     hold   FF          14.4      0  g_lane[3].u_port.master_rsp_rdata[8]$_SDFF_PP0_/QN -> g_lane[3].u_port.master_rsp_rdata[6]$_SDFF_PP0_/SI
    scrb_top   shift    setup  SS         795.7      5  rst_n -> u_reset.u_core_rst_sync.sync_stage1$_DFF_P_/D
    scrb_top   shift    setup  SS         830.7      5  ref_rst_n -> u_reset.u_ref_rst_sync.sync_stage1$_DFF_P_/D
    scrb_top   shift    setup  SS         848.7      4  axi_rst_n -> u_reset.u_axi_rst_sync.sync_stage1$_DFF_P_/D
    scrb_top   shift    setup  SS        2479.4     10  u_axi.s_axi_rdata[24]$_SDFF_PP0_/QN -> s_axi_rdata[24]
    scrb_top   shift    setup  SS        2479.8      1  mc2_snp_addr[22] -> u_subch2/snp_addr[22]
    scrb_top   shift    hold   FF           7.4      4  s_axi_bready -> u_axi.s_axi_bvalid$_DFFE_PP_/D
    scrb_top   shift    hold   FF           7.6      4  s_axi_wdata[16] -> u_axi.req_wdata[16]$_DFF_P_/D
    scrb_top   shift    hold   FF           7.8      4  s_axi_wdata[29] -> u_axi.req_wdata[29]$_DFF_P_/D
    scrb_top   shift    hold   FF           8.2      4  s_axi_wdata[25] -> u_axi.req_wdata[25]$_DFF_P_/D
    scrb_top   shift    hold   FF           8.4      4  s_axi_araddr[4] -> u_axi.req_addr[4]$_DFF_P_/D
    scrb_top   capture  setup  SS         754.2     14  scan_en -> u_subch3/scan_en
    scrb_top   capture  setup  SS         844.8     14  scan_en -> u_subch0/scan_en
    scrb_top   capture  setup  SS         985.6     12  scan_en -> u_subch1/scan_en
    scrb_top   capture  setup  SS        1210.9      9  scan_en -> u_subch5/scan_en
    scrb_top   capture  setup  SS        1330.0      8  scan_en -> u_subch2/scan_en
    scrb_top   capture  hold   FF           7.4      4  s_axi_bready -> u_axi.s_axi_bvalid$_DFFE_PP_/D
    scrb_top   capture  hold   FF           7.6      4  s_axi_wdata[16] -> u_axi.req_wdata[16]$_DFF_P_/D
    scrb_top   capture  hold   FF           7.8      4  s_axi_wdata[29] -> u_axi.req_wdata[29]$_DFF_P_/D
    scrb_top   capture  hold   FF           8.2      4  s_axi_wdata[25] -> u_axi.req_wdata[25]$_DFF_P_/D
    scrb_top   capture  hold   FF           8.4      4  s_axi_araddr[4] -> u_axi.req_addr[4]$_DFF_P_/D

9 Pictures
============

The top strip with the ECO's cells marked is
``runs/scrb_top_eco_r09.png`` (``make eco-picture``). The pass-end flops sit
beside their walkers, and ``PAT_DONE`` and the read-data patch beside the
register file.

10 Release runs
===============

The release runs were made on a clean clone of the release commit, 04dc4ed,
with an empty home folder. The verdict lines and times are given below.

=====================================================  =====================================================  ========
Command                                                Result                                                 Time
=====================================================  =====================================================  ========
``make signoff SIGNOFF_JOBS=8``                        exit 0: release 1.1 rebuilt (top DEF ``5d35a281``,     52.4 min
                                                       partition ``f9ed827c``), ECO applied, both sign-off
                                                       runs PASS, own checks ``ok``, ``eco-bad`` stopped
``signoff run signoff/scrb_subch.toml --release``      ``SIGNOFF PASS scrb_subch: 28 passed``                 13.8 min
``signoff run signoff/scrb_top_eco.toml --release``    ``SIGNOFF PASS scrb_top_eco: 30 passed``               27.5 min
``make eco-handoff``                                   exit 0: read-back PASS in func, capture and shift at   3.2 min
                                                       SS, TT and FF for release 1.1 and 1.2, abstracts
                                                       equal pin for pin, the widened copy fails
``make handoff-bad``, ``make pass-done-bad``           both fail on their bad inputs as they must
=====================================================  =====================================================  ========

Both sign-off runs count ``lock`` as not applicable, because the clone
stands outside the project's workspace. The lock was checked in the working
tree (``LOCK PASS``, 37 files). The ECO'd top's AXI output hold at FF reads
+71.0 ps flat and +43.3 ps by its model, as in release 1.1.

11 CI
=====

``.ci/run`` on a clean clone with an empty home folder passed in 16.7
minutes, while the release's ``make signoff`` ran beside it on the same
machine. It ran the ECO configuration's lock, design and bench in a chain
of its own beside the checks of release 1.1.

12 Unchecked
============

The ECO's layout was not compared with an independent extraction of the
spliced routing beyond the sign-off command's checks. The testbench's new
runs take three latencies measured on the RTL, and ``gatesim`` ran them on
the synthesized netlist. The skew check measures the functional mode only.

