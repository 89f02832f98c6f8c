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
each database's own extracted wires). The partition was then judged with
``signoff run signoff/scrb_subch_1100_eco.toml --only
logic,layout,timing,decks``. The bench, coverage, mutant and gate-level
checks did not run, because the testbench patch of revision 3 had not
landed, and the top did not reach sign-off (section 4).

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
the final partition ECO (``eco/scrb_subch.edits``, 35 spares).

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
that name. Every point touched then had 100 ps or more of setup slack and 16
ps or more of hold slack at FF.

The top did not reach sign-off. Seven of the nets that the lane gates cut
(``net2097``, ``net13582``, ``net1938``, ``_04167_`` on the valid side and
``_03462_``, ``_03687_``, ``_03762_`` on the ready side) are routed on M6 and
M7 over the partitions, and the walkers' valid nets that feed the flops'
own hold term are too. Clearing and routing them again on M2 to M5 changes
masks that the ECO must keep, and the edit stage now stops on them. The top
needs cut points whose nets stay below V5 (lane 2 has them), or a wire edit
that keeps a net's upper segments and removes only the branch to a moved
pin.

4 Not Run or Open
=================

* The top ECO and its sign-off, the own checks on the ECO'd top, the
  hand-off of both levels and the release run.
* The bench, coverage, mutant and gate-level checks of both ECO
  configurations, and the 1.0 GHz configurations.
* Statistic 5's bit 0 keeps 9.2 ps of setup slack at SS, the thinnest of the
  new paths. The partition's worst path (+25.2 ps) is unchanged.
