.. ----------------------------------------------------------------------------
.. r05_second_pass.rst  Second routed pass of both levels and its sign-off
.. ----------------------------------------------------------------------------

==============================================
Run r05: Second Routed Pass and Sign-Off
==============================================

1 Run
=====

Run r05 rebuilt both levels from synthesis to GDS with ``make gds`` at
commit eacab9c (the layout of 9534ae8, whose final DEFs it reproduces byte
for byte), four threads a layout session. The partition's final DEF is the
same as in run r04's recorded partition run. The top changed in four ways,
each from a miss of the top's recorded run 2 (Top: First Routed Sign-Off
Run):

- the partitions' supply pins are cut into pieces, and the top's M7 and M8
  straps are twice as dense (section 2);
- the partitions stand 5.4 um above the south edge, over a band that holds a
  buffer for each controller port (section 3);
- clock trunk nets are those with a load that carries the clock on, which
  takes the nets into the partition clock pins onto M6 and M7 (section 4);
- a new layout stage, ECO, repairs on the routed database what the routed
  repair cannot see (section 5).

``signoff run signoff/scrb_subch.toml -j 8 --record`` and then
``signoff run signoff/scrb_top.toml -j 8 --record`` were run on the result
(partition run 6, top run 3). They wrote both levels' rows of
``runs/signoff.csv``.

2 Static IR drop
================

Top run 2 read 9.02% on VDD and 8.45% on VSS, worst at the middle of
``u_subch0`` and ``u_subch4``. The drop analysis loads a hardened partition
at the centre of each of its supply pin shapes. The partition's M6 straps
were each one pin shape the height of the partition, so each strap's whole
current entered at its middle, far from the top's M7 straps above it. The
layout scripts now cut each M6 strap pin into one piece for each M5 via
below it, so that the current enters where the partition's grid takes it.
The top's M7 straps went from 5.12 um to 2.56 um apart for each supply and
its M8 straps from 20 um to 10 um. A copy of the sign-off command's drop
analysis in the router's session gave 0.86% with the cut pins alone and
0.28% with the denser straps as well.

Top run 3 passed: 0.530% (3.71 mV) on VDD and 0.234% (1.64 mV) on VSS,
against 1.0%. Partition run 6 gave 0.697% on VDD and 0.747% on VSS, over 495
and 485 pin shapes.

The 19 V7 enclosure markers of top run 2 lay on M7 straps that the grid
generator had trimmed at the edge of the M8 via arrays above the partitions.
With the new straps they are gone: top run 3's deck found no marker beyond
the 14 rule classes that stock blocks break too.

3 Port band
===========

In top runs 1 and 2 every ``mc*`` port lay on the partition pin that it meets,
with no wire and no cell between them, and the electrical and parasitics
checks failed on all 6,402 such nets. The partitions now stand 5.4 um (20
rows) above the south edge, the top's rows keep one row clear of the south
and north core edges, and the placement buffers every controller port in the
band. Each top pin still lies directly below its partition pin, and the pin
order is unchanged. The floorplan check holds the band's height: on a copy of
the floorplan with the partitions at 0.27 um it printed six ``MISS`` lines and
failed.

Top run 3 passed the port-buffer and parasitics checks: 0 of 31,332 loaded
nets lack parasitics at SS, TT and FF. Between runs 2 and 3 the top's cell
area grew from 2,335.6 to 3,017.8 um2 and its wire from 221,649 to 268,561
um, which the band's buffers, the trunk layers and the ECO's repairs share.

4 Clock trunk nets
==================

The top's rules report of run r04 found five segments of the nets into the
partition clock pins off M6 and M7. The layout scripts' list of trunk nets
now follows the rules report's own reading: a net is a trunk net when any of
its loads carries the clock on (a buffer, an inverter, a clock gate's clock
pin or a partition's clock pin). The top has 182 trunk nets, 98.5% of their
wire on M6 and M7, the rest pin access, and the rules report passes.

5 ECO stage
===========

A first slack and electrical run on the new top failed two items that the
routed repair cannot see, since it times the functional mode with
``scan_en`` held low:

::

    fail slew/func/SS: 39 pins over; worst
         g_lane[1].u_port.csr_req_addr[6]$_SDFF_PP0_/SE 0.3533 ns (at most 0.32)
    fail hold/shift/FF: -0.004711 ns (at least 0),
         u_axi.s_axi_rdata[29]$_SDFF_PP0_/QN to
         u_reset.u_ref_rst_sync.sync_stage1$_DFF_P_/SI

The 39 pins hung on one BUFx2 of the scan enable tree. The new stage
(``flow/eco.tcl``, stage 15, before fill) measures both on extracted wires:
slew and load with the scan enable free and paths through its loads left
out, then hold with the shift-mode constraints. It repairs only what misses,
routes the repairs, and passes a level with no miss on byte for byte. Its
report at the top:

::

    scan enable free: 39 slew and capacitance misses
    shift mode: worst hold slack -3.0 ps against a margin of 3.0 ps
    router violations after the repairs: 0
    scan enable free, after the repairs: 0 slew and capacitance misses
    shift mode, after the repairs: worst hold slack 10.2 ps
    functional mode, after the repairs: setup 35.1 ps, hold 10.2 ps

The partition had neither miss (shift-mode hold +6.7 ps) and went on
unchanged.

6 Sign-off runs
===============

Partition run 6 ended::

    SIGNOFF PASS scrb_subch: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Its figures equal those of partition run 5. Top run 3 ended::

    FAIL  parasitics   fail pending/*: nothing fails under the pending row
                       scrb_top:parasitics: remove the row
    FAIL  ir           fail pending/*: nothing fails under the pending row
                       scrb_top:ir: remove the row
    FAIL  drc          fail pending/rule/V7.M7.EN.1: nothing fails under the
                       pending row scrb_top:drc:rule/V7.M7.EN.1: remove the row
    SIGNOFF FAIL scrb_top (not signed off): 26 passed; failed: ir, drc,
    parasitics; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed on the layout, and only the three pending rows failed,
because nothing failed under them any more. They were removed, together with
the electrical row, which an earlier slack and electrical run had found
stale. Some items of top run 3:

::

    PASS  slack        36 of 36; setup/func/SS 0.043381 ns,
                       hold/func/SS 0.026005 ns, worst hold 0.009175 ns
    PASS  electrical   13 of 13
    PASS  clocks       13 of 13; clock slew at TT 39.6 ps (at most 60)
    PASS  ir           drop/VDD 0.52986 %, drop/VSS 0.23357 % (at most 1)
    PASS  drc          0 markers beyond the stock classes (129,843 stock
                       markers in 14 rules); deck on 191 of 952 windows
    PASS  lvs          0 of 31,346 nets open, 0 shorts
    PASS  routing      0 violations, 0 opens of 31,344 signal nets
    PASS  power        137.4 mW on the workload at TT, the six partitions'
                       22.29 mW each included

7 Own checks
============

``make checks`` on the final databases of run r05 printed:

::

    ok    flat SS: setup WNS 16.2 ps TNS 0.0 ps, hold WNS 18.1 ps TNS 0.0 ps
    ok    flat TT: setup WNS 231.7 ps TNS 0.0 ps, hold WNS 11.6 ps TNS 0.0 ps
    ok    flat FF: setup WNS 322.1 ps TNS 0.0 ps, hold WNS 6.7 ps TNS 0.0 ps
    ok    skew SS: 91.1 ps (limit 100), top to partition 90.9 ps,
          split 49.3 / 16.4 / 27.7 ps
    ok    skew TT: 68.5 ps (limit 100), split 36.9 / 11.7 / 20.6 ps
    ok    skew FF: 57.6 ps (limit 100), split 32.7 / 9.5 / 16.1 ps
    ok    slvt: 1.1% of 171941 cells over all levels, limit 28% at every level
    ok    clock trunks: 132 clock trunk nets, 2007.63 um, 98.7% on M5/M6
    ok    padding: all 10156 cells with 5 or more signal pins keep 1 site
    ok    reserved tracks: no routing on 403 reserved tracks, one in 4 of M6
    ok    clock trunks: 182 clock trunk nets, 4567.46 um, 98.5% on M6/M7
    ok    padding: all 5589 cells with 5 or more signal pins keep 1 site
    ok    reserved tracks: no routing on 2638 reserved tracks, one in 4 of M7
    ok    fourstate rtl: 53 control outputs known for 400 cycles after reset
    ok    fourstate netlist: 53 control outputs known for 400 cycles
    ok    scan scrb_subch (final.v): 8 chains shift 96 bits each
    ok    scan scrb_top (final.v): 52 chains shift 96 bits each

``make checks-bad`` then saw each check fail on its own bad input under
``tests/cases`` and ended ``checks-bad: PASS, every check failed on its bad
input``.

The skew of 91.1 ps at SS meets the 100 ps limit. Its split still misses two
of the plan's shares, 49.3 ps inside a partition against 40 ps and 27.7 ps
between the top's registers and the partitions' mean against 20 ps, and
stays on the pending list.

8 Global route overflow
=======================

Global routing left, in its last pass before detailed routing, 259 tracks
over the adjusted capacity (25% of each layer held back) on 230 gcell edges
of the top strip, most between x = 320 and 400 um where the top's logic is
densest, and 1 track on 1 edge in the partition. The router reported that
every such edge still had free tracks, and detailed routing closed with no
violation at both levels. Two placements of the top were tried on copies:
routability-driven placement changed nothing (its estimate put the worst 1%
of the routes at 0.965 of its target, so it swelled no cell), and a target
density of 0.40 in place of 0.55 left 260 tracks on 243 edges. Detailed
routing is to start with no overflow, so the figure is on the pending list.

9 Designed trunk trials
=======================

Design review R8 asks for a designed trunk at the top: from the ``clk`` pin
to the six partition clock pins on M6 and M7, with the top's own registers
tapped off the trunk node above the nearest partition. Two trials were made
on copies of the build and judged with ``checks-skew``; neither was kept.

The trunk in both trials was a root buffer below the ``clk`` pin, a branch
buffer above the second and the fifth partition, and a tap buffer above each
partition clock pin, all BUFx16f. Each tap drove its partition's pin and a
cluster driver for the top's clock loads nearest that partition. The top's
logic lies mostly above the third and fourth partitions: of the 328 loads of
the clock port (registers, 75 clock gates, the divider and the clock
multiplexers), 303 fell to those two clusters.

==============================================  =========  =========  =========
Figure at SS (ps)                               Stock      Trial A    Trial B
==============================================  =========  =========  =========
Whole hierarchy (limit 100)                     91.1       184.5      104.2
Inside a partition (plan 40)                    49.3       50.4       50.4
Between partition clock pins (plan 20)          16.4       27.3       19.4
Top registers to partitions' mean (plan 20)     27.7       86.0       36.0
Partition clock pin arrival                     154-170    139-166    197-216
Router's final setup slack                      +35.2      +32.9      +48.1
==============================================  =========  =========  =========

In trial A the tree builder built trees on the cluster nets and on each net
behind a clock gate, each on its own, and delay buffers before each cluster
driver matched the cluster's mean register latency to the partition's (174
ps from its pin at SS). The clusters' means matched within 5 ps, but the
gated trees were not balanced against the ungated ones, and the top's
registers lay up to 86 ps from the partitions' mean. Its first layout also repaired hold at global route,
and those buffers overfilled the port band under ``u_subch1``
(``GRT-0752``: overflow 1129), which sent controller nets round through the
top strip and missed setup by 354 ps. On the copy, hold repair was then held
until after detailed routing, which cured that, as the table's slack shows.
The main flow keeps its repair at global route as it is, because the
partition takes that repair and its layout would change.

In trial B the tree builder built the whole clock tree around the trunk's
cells, which it kept, and balanced it as in the stock tree, without delay
buffers. With the delay buffers of trial A as well, the whole read 130.8 ps. The trunk's two long M7 runs (172 um from the root to a branch and
114 um from a branch to an outer tap) put the partition pins some 40 ps
later than the stock tree does, and the derate on that unshared latency
raised the whole to 104.2 ps. M7 allows widths of 0.032 um and of 0.16 um
and more. By the track arithmetic, three free tracks at 0.064 um between
reserved ones, a 0.16 um trunk would not keep its spacing to the reserved
tracks, so a wider trunk was not tried.

A third trial kept the stock tree and tightened the tree builder's skew
limit from 30 to 15 ps in the partition and from 20 to 10 ps at the top. At
SS it read 96.9 ps over the whole, 46.0 ps inside a partition, 11.5 ps
between the partition pins and 33.4 ps from the top's registers to the
partitions' mean: the partition's share fell by 3 ps and the top's rose by
6, so it was not kept either. The tree builder reported 14.5 ps of skew for
the partition's own tree, so most of the 46 ps share comes from the derate on
the partition's 175 ps of latency and from routing, not from the balance.

The stock tree therefore stands. R8's split stays open, with its figures on
the pending list.

10 Sign-off from a clean checkout
=================================

``make signoff SIGNOFF_JOBS=8`` was run on a fresh clone of commit 95f0590,
with an empty build folder and the pending list of that commit, which no
longer holds the three stale top rows. It synthesized and laid out both
levels to GDS (the final DEFs equal those of run r05 byte for byte), ran the
sign-off command on the partition and then the top, and then ``make -k
checks``, in 36.5 minutes. Both sign-off runs compared their figures with
``runs/signoff.csv`` and ended::

    SIGNOFF PASS scrb_subch: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS scrb_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

The top's run passed ``levels`` (the partition's run on the same GDS) and
``record``. The own checks printed the same lines as in section 7.
