.. ----------------------------------------------------------------------------
.. r17_eco_trials.rst  Revision 3 ECO trials on release 2.1's layouts
.. ----------------------------------------------------------------------------

======================================================
Run r17: Revision 3 ECO Trials on Release 2.1's Layouts
======================================================

1 Run
=====

Run r17 made the revision 3 change (Friarbird-SCRB Specification, section
15) in metal only on release 2.1's routed databases, in the working build,
with the ECO stages of ``eco/eco.mk``: the edit list applied to the routed
database, the changed nets routed alone on M2 to M5 with every other wire
held, the final database with the release's fillers, the partition's views
and the GDS. Slack at each point that an edit touches was read before and
after with ``scripts/eco_slack.tcl`` (SS at 909 ps for setup, FF for hold, on
each database's own extracted wires). Each level was then judged with the
sign-off command's logic, layout, timing and deck groups while its ECO was
being made.

The machine was replaced before the record runs, and the working build was
made again from the committed files (``make gds eco-gds``, 10.7 and 2.6
minutes). Release 2.1's final DEFs came out byte for byte as run r15's
(``10e27438`` and ``b6ada981``), and the ECO'd DEFs have the MD5 sums
``013c4123`` (partition) and ``7709d3ac`` (top). The own checks on them gave
the figures of the trials again, and the recorded runs of section 4 were
made on that build.

2 Partition
===========

The first trial let ``scripts/eco_edits.py`` choose every spare nearest
first. The statistics' 16 gates then took the OAI21 and AO22 of clusters 50
to 80 um away, because each cluster holds one of each, and the chain of x1
cells with long wires lost up to 340 ps at SS. A second trial that moved the
early terms away from the flops fed eight NAND2 from the reset flop's QN and
lost 580 ps there. The intent was rewritten with three changes that the
reports pointed to:

* statistics 0 to 5 rise by at most 1, so only bit 0 of each changes on a
  clear (the RTL's ``WIDE`` parameter), which leaves 10 bits instead of 16;
* every late old D passes one gate beside its flop, an XOR2 (old D and the
  kept increment never meet) or an AO22, two bits a cluster in the six
  clusters within 28 um of the statistics' flops, tightest slack nearest;
* the reset enters through a local inverter of the reset tree, not through
  the flop's QN.

The decode then cost 26 ps on an existing path (``request_addr[6]`` to
``u_cnt_flop.primed_decay[3]``) through the load on the address flop's QN.
It takes bit 6 from its buffering inverter instead, and sits in cluster 14,
9 um from the decode. The first sign-off run failed ``frozen`` on
``_09028_``, the STATUS read select, whose wire reaches M6 and was routed
again on M5. The select is now taken from its inverse ``_09109_``, routed on
M3, and inverted in cluster 13. The edit stage refuses a net with wires on
V5 or above since then.

The slack at the points touched, in ps, is given below for release 2.1 and
the final partition ECO (``eco/scrb_subch.edits``, 36 spares).

==============================================  ===========  ===========
Point                                           Setup SS     Hold FF
                                                2.1 / ECO    2.1 / ECO
==============================================  ===========  ===========
``u_stats.g_stat[6].count[0]`` D                161.0 / 65.3  43.2 / 47.8
``u_stats.g_stat[4].count[0]`` D                190.0 / 47.1  33.4 / 54.0
``u_stats.g_stat[2].count[0]`` D                203.8 / 62.8  34.1 / 60.6
``u_stats.g_stat[5].count[0]`` D                211.2 / 9.2   37.9 / 77.2
``u_stats.g_stat[1].count[0]`` D                255.8 / 86.4  36.9 / 80.2
``u_csr.csr_rsp_rdata[2]`` D (STATUS[2])        135.8 / 33.2  62.3 / 77.3
``_22765_`` A (statistics read select)          140.7 / 56.6  109.5 / 119.2
``_21010_`` B (statistics clear decode)         155.4 / 80.9  110.5 / 116.1
``u_csr.request_addr[6]`` QN (load only)        22.9 / 5.8    20.6 / 20.8
``u_csr.request_addr[9]`` QN (load only)        37.9 / 10.7   25.3 / 37.8
==============================================  ===========  ===========

The sign-off run of the final partition gave the figures below, against run
r15's release 2.1 partition.

====================  ============  ============
Figure                Release 2.1   ECO
====================  ============  ============
Setup slack, ps       +25.1         +25.2
Hold slack, ps        +7.0          +7.0
Power, mW             19.169        19.175
frozen                --            14 of 14
equiv                 --            6 of 6
====================  ============  ============

Every check of the four groups passed (``antenna`` not applicable). The
spare check of the ECO'd partition (``make check-spares BUILD=build/eco
CHECK_LEVELS=scrb_subch``, with the edit list) passed, and ``make
eco-spares-bad`` failed as it must when the edit list leaves out one used
spare.

3 Top
=====

The top's first trial drove every lane's gate from the PAT_HOLD flop's QN
across the strip, 962 ps of slew, and missed by 642 ps at the partitions'
``walk_valid``. The partition views of that trial were also wrong, because
the view script times a database on its parasitics only when it is named
``16_fill.odb``, so every input of the ECO'd views asked 165 ps more setup.
Both were mended: each lane takes PAT_HOLD through a spare flop of its own
beside the partition's pins, one cycle late (the RTL and the interface
specification, section 4.9, follow), and the views read the final stage by
that name.

Seven of the nets that the lane gates cut were routed on M6 and M7 over the
partitions, and the walkers' own valid nets are too. Routing them again on
M2 to M5 removed their upper shapes, and ``frozen`` would fail. The edit
stage now lets a net with wires on V5 or above lose a pin but never gain
one, and ``scripts/def_trim.py`` cuts such a net back from the moved pin,
below M6 only, to where the branch joins the rest of its wiring. A via
removed under a kept landing leaves its metal, so that the landing keeps its
area. The gated valid of lanes 0, 1, 3, 4 and 5 starts from the valid
flop's QN through an inverter of its own, and lanes 4 and 5 are cut at the
input of their last buffer, because the M6 wire drops right onto the
partition's pin there. Five nets are cut back (``_04003_``, ``_04167_``,
``net2097``, ``net841``, ``net847``), and their 173 dead ends are the only
wiring faults and router markers that ``scripts/eco_faults.py`` allows.

The first sign-off run of the top failed ``equiv`` on ``u_regfile.rdata[0]``
to ``[2]``: reads of lanes 6 and 7, which do not exist, are left open by the
RTL, and the new synthesis filled them otherwise than release 2.1's. A walk
of both netlists showed release 2.1's values (lane 4 or 5 in bits 2 to 0,
lanes 2 and 4 or 3 and 5 ORed above), and the patched RTL now writes them
for the walker and partition read data. ``equiv`` and ``rtl`` then pass.
The same run failed ``electrical`` on six spare inputs, up to 0.59 ns of
slew at SS, where one spare buffer drove PAT_HOLD to two lanes. PAT_HOLD now
runs through a chain of spare buffers, one a cluster, and the long valid
runs of lanes 0 and 5 cross a cluster through two inverters or an XOR2
whose other input stays tied. The top's ECO uses 51 spares, 7 of them
flops.

The slack at the points touched, in ps, is given below.

====================================  ==============  =============
Point                                 Setup SS        Hold FF
                                      2.1 / ECO       2.1 / ECO
====================================  ==============  =============
``u_subch0`` ``walk_valid``           260.9 / 110.7   154.6 / 94.2
``u_subch4`` ``walk_valid``           257.4 / 149.4   161.6 / 135.2
``u_subch5`` ``walk_valid``           285.3 / 34.4    146.6 / 133.7
``rebuffer284`` A (lane 4 ready)      171.0 / 128.2   115.8 / 127.2
``u_regfile.rdata[1]`` D (CTRL[1])    137.2 / 113.1   29.5 / 29.7
``_15600_`` C (read-back branch)      176.0 / 113.1   90.0 / 103.4
``u_axi.s_axi_rdata[0]`` D (ID)       588.0 / 534.0   38.1 / 53.5
====================================  ==============  =============

4 Sign-Off and Own Checks
=========================

On the rebuilt working build, the sign-off command ran each ECO
configuration with the logic, layout, timing and deck groups and
``--record`` (``--only logic,layout,timing,decks``), then with the design,
bench and coverage checks and ``--record`` on a clean clone of commit
95148c3 with the revision 3 testbench, so that ``runs/signoff.csv`` holds
every main figure of the four configurations. The gate-level check
(``--only gatesim``) ran on the same clone with the ECO'd netlists of the
working build, at 909 ps only, because both periods share the netlists and
the bench. The figures are given below against release 2.1's recorded runs.

====================  ===========  ===========  ===========  ===========
Figure                Partition    Partition    Top          Top
                      909 ps       1.0 GHz      909 ps       1.0 GHz
====================  ===========  ===========  ===========  ===========
Checks passed         22 of 22     22 of 22     22 of 22     22 of 22
Setup slack, ps       +25.2        +67.3        +7.2         +98.2
                      (2.1 +25.1)  (2.1 +65.0)  (2.1 +4.1)   (2.1 +95.1)
Hold slack, ps        +7.0         +7.0         +7.4         +7.4
Power, mW             19.175       17.481       119.01       108.50
                      (2.1 19.169) (2.1 17.476) (2.1 118.98) (2.1 108.46)
IR drop, share        0.90%        0.82%        0.62%        0.57%
``frozen``            14 of 14     14 of 14     14 of 14     14 of 14
Nets routed again     89           89           90           90
Bench, coverage       pass         pass         pass         pass
Gate-level runs       pass         not run      pass         not run
====================  ===========  ===========  ===========  ===========

The top's runs need the partition's run of the same clock for power and IR
drop. The first top run at 909 ps failed ``power`` and ``ir`` with ``there
is no file build/signoff/scrb_subch_1100_eco/report.json``, because the
partition's runs had been given folders of their own; the 1.0 GHz top run,
whose configuration named no partition run, took the 909 ps partition's
19.17 mW for each partition and gave 118.66 mW. ``signoff/scrb_top_eco.toml``
now names ``build/signoff/scrb_subch_eco/report.json``, as the 909 ps
configuration names its own, and both tops' ``power`` and ``ir`` were run
again with ``--record`` against the partitions' runs (the figures above).
Every other check of those runs passed. The top's 909 ps run after the last
edit of the trials had passed 21 checks and failed only ``electrical``, which
that edit cleared.

``make eco-checks`` ran every own check on the ECO'd databases and passed:
flat timing (SS setup +5.8 ps, against +8.9 ps in release 2.1, FF hold
+7.9 ps), skew at SS, TT and FF (84.7, 65.2 and 56.9 ps, classes 50.2, 6.8
and 16.4 ps at SS), SLVT share 1.6%, rules, four-state simulation of the
patched RTL and netlist, scan shift through every chain and the spare check
with the edit lists (36 and 51 spares used, every other spare on its tie).
``make eco-spares-bad`` and ``make eco-pictures-bad`` fail as they must, and
``make eco-lockstep`` passed (Friarbird-SCRB Lockstep Comparison, section
6.3). ``make worst-paths BUILD=build/eco`` wrote the worst paths of each
level and mode (``runs/r17_worst_paths.txt``). The partition's own worst
setup path is the one that flat timing finds:

.. code-block:: text

   scrb_subch func  setup SS  5.8 16  u_mgmt.u_csr.request_addr[6]$_SDFF_PP0_/QN -> u_mgmt.u_cnt_flop.primed_decay[3]$_SDFF_PP0_/D
   scrb_top   func  setup SS 16.5  1  mc0_snp_addr[26] -> u_subch0/snp_addr[26]

``make eco-handoff`` wrote the views of both ECO'd levels and read them back
in the functional, shift and capture modes at SS, TT and FF
(``handoff-check: PASS in func capture shift at SS TT FF``), the eased
model of ``make handoff-bad`` failed as it must, and both abstracts equal
release 1.2's pin tables (1,245 and 6,637 pins). The change lists give the
wire that each ECO added on M2 to M5, and none on M6 or above.

==========  ===========  ===========
Layer       Partition    Top
==========  ===========  ===========
M2          +67.1 um     +360.8 um
M3          +250.5 um    +224.4 um
M4          +640.7 um    +972.7 um
M5          +460.4 um    +83.9 um
M6, M7      none         0.0 um
==========  ===========  ===========

Every net that the router changed is one that the edit list changes (89 at
the partition, 85 at the top) or one of the five that the top's ECO cuts
back below M6.

5 Not Run or Open
=================

* The mutant check of the revision 3 testbench ran on working copies of the
  configurations (Friarbird-SCRB Release 2.2 Testbench Change, section 5),
  not in these runs. It runs in the release run, as does the gate-level
  check of the 1.0 GHz configurations.
* Statistic 5's bit 0 keeps 9.2 ps of setup slack at SS, lane 5's
  ``walk_valid`` 34.4 ps, the thinnest of the new paths. Flat setup at SS
  fell from +8.9 to +5.8 ps, on the path into the counter flags that the
  statistics decode loads.
