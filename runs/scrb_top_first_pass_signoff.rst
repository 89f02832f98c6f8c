.. ----------------------------------------------------------------------------
.. scrb_top_first_pass_signoff.rst  First sign-off run of the top
.. ----------------------------------------------------------------------------

=============================================
Top: First Routed Sign-Off Run
=============================================

1 Run
=====

The top was placed on the views of the routed partition, taken through the
clock tree, routing and fill, and streamed with the partition's GDS merged
into each of the six instances. ``signoff run signoff/scrb_top.toml -j 4`` was
run once on the result. Stages 12 to 16 take about a minute together, and the
sign-off run took about half an hour, most of it in drc.

The run ended ``SIGNOFF FAIL scrb_top (not signed off): 25 passed; failed:
drc, parasitics, electrical, levels, record``. Slack, clocks, power, ir,
routing, lvs, gatesim and the testbench checks passed.

::

    FAIL  drc          3 of 4 items passed
          fail rule/V7.M7.EN.1: 19 of 'Min. enclosure of V7 by M7 on at
          least two opposite sides : 11nm' at (604.29, 4.22) in scrb_top, ...
    FAIL  levels       fail scrb_subch: no run of its own has judged this GDS

The drc markers are on the grid's vias from the single-track M7 straps up to
M8, over the partitions, and were not looked into further. The check
``levels`` needs a passing run of the partition on the same GDS, and
``record`` a row in the project's run table, which neither level has.

2 Straight controller ports
===========================

::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 6402 ports meet logic with no buffer or pad
          between: mc0_pat_addr[0], mc0_pat_addr[10], ... and 6397 more
    FAIL  parasitics   0 of 3 items passed
          fail SS: 6402 of 22227 loaded nets have no or partial parasitics
          (unrouted or open?): mc0_pat_addr[0], ... and 6397 more

Every ``mc*`` port lies on the partition pin that it feeds, because each
partition stands flush with the south boundary and its controller pins are
on the die edge. The two pins meet with no wire and no cell between them. The
sign-off command wants a buffer at every switching port and parasitics on
every loaded net, and sees neither on these 6402 nets. A buffer needs a row
between the pin and the partition, which the floorplan of the specification
does not leave. A stub of wire over each port pin was tried on a copy, and
extraction then stopped (``ODB-0420``, a tile pin inside an instance pin), so
it was not kept. Both items stay open for a decision on the floorplan.

3 Hold at the forwarded clock
=============================

A first run of the timing checks alone failed hold in shift mode at
``axi_clk_out`` by 37 to 42 ps at every corner::

    fail output_hold/shift/FF: -0.037395 ns (at least 0),
         u_axi_clk_div.divided$_DFF_P_/QN to axi_clk_out

Shift mode times the forwarded clock as data against the core clock's
registers, and the tree clocks the divider ahead of them. Hold repair leaves
clock nets alone, so the clock tree stage now reads the shift constraints,
puts buffers in front of the port buffer until that check has 15 ps to spare
(10 buffers), and repairs the hold paths that only shift mode times. Slack
then passed in both modes at every corner.

4 Clock tree
============

The tree builder balanced the top's registers against the partitions' own
registers, whose latency the views give (195 to 230 ps at SS). The following
table gives the balance on extracted wires in the router's session.

=============================================  ==========  ==========
Figure                                         SS          FF
=============================================  ==========  ==========
Partition clock pins, late arrival (ps)        158 to 174  104 to 111
Spread between partition clock pins (ps)       15.5        7.1
Top registers' mean arrival (ps)               352         213
Top mean against the partitions' mean (ps)     about -6    about -9
=============================================  ==========  ==========

The partitions' mean is taken as the middle of each clock pin's early and
late arrival plus the view's own latency at that slew (about 200 ps at SS and
121 ps at FF).
The trunk above the last buffer level is 194 nets, held to M6 and M7.

5 Figures
=========

The following table gives the layout figures of the run.

========================================  ==============  ==============
Figure                                    Router          Sign-off
========================================  ==============  ==============
Setup slack at SS (ps)                    +65.3           +84.2
Hold slack, worst corner (ps)             +6.8            +6.4
Placed cells (own)                        15,200          15,200
Utilization                               --              72.3%
Clock latency at SS, clk, axi_clk (ps)    --              364, 391
Skew over the top's registers (ps)        --              214
Clock slew at TT (ps)                     --              30.5
Global route overflow (tracks)            575             --
Router violations                         0               0
DRC violations                            --              19
LVS                                       --              pass
IR drop, worst rail                       --              0.83%
Power (mW)                                --              1.45
========================================  ==============  ==============

The global route overflow is counted against the capacity less the 25% layer
adjustment. It lies on M2, M4 and M6 in the row of gcells that straddles the
partitions' north edge, where every overflowed edge still has free tracks,
and detailed routing closed with no violations. The skew of 214 ps spans
every register of the top, those behind clock gates and on the divided clock
included. The registers on port paths passed the check of their own.

Recorded run (run 2)
====================

Run 2 is ``signoff run signoff/scrb_top.toml -j 8 --record``, made after the
partition's recorded run had passed on the same partition GDS, from commit
ed10a47 with the pending list of that commit. It wrote the top's rows of
``runs/signoff.csv`` and ended::

    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 9.0231 % (at most 1), 63.2 mV at u_subch0
          fail drop/VSS: 8.4513 % (at most 1), 59.2 mV at u_subch4
    FAIL  levels       nothing fails under the pending row scrb_top:levels
    FAIL  record       nothing fails under the pending row scrb_top:record
    SIGNOFF FAIL scrb_top (not signed off): 24 passed; failed: ir, levels,
    record; open: drc, parasitics, electrical

The levels and record checks passed, and only their stale pending rows
failed, so the rows were removed. Static IR drop failed where run 1 had
passed. In run 1 no partition run existed yet, so the top counted no power
in the partitions. In run 2 each partition draws its own run's 22.3 mW, and
the drop reaches 9% at the partitions' centres. The partition's M6 straps are
one track wide, to keep clear of the reserved M6 tracks, and the top feeds the
partitions through them. The partition grid and its joins to the top's M7 to
M9 straps need rework, and the item is pending with its figure.
