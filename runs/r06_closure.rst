.. ----------------------------------------------------------------------------
.. r06_closure.rst  Route overflow, hold margins and the clock budget
.. ----------------------------------------------------------------------------

============================================================
Run r06: Route Overflow, Hold Margins and the Clock Budget
============================================================

1 Run
=====

Run r06 rebuilt both levels from synthesis to GDS with ``make gds`` at commit
53c58ca, four threads a layout session. Against run r05 it changes the top's
power grid in the strip, the global route capacity of each layer, the
spacing of the top's clock gates, the hold repair at global route and after
detailed routing, and nothing in the RTL. The trials of sections 2 to 4 were
made in separate worktrees and build folders and judged at global route or
with ``make checks-skew``. The recorded sign-off runs and the own checks are
in sections 6 and 7.

2 Global route overflow
=======================

Run r05 left 259 tracks over the adjusted capacity on 194 gcell edges at the
top, all in the middle of the strip, and 1 track in the partition. The
router's gcell grid gave the cause. In every gcell column of the strip that
holds an M7 strap, about a third of the M4 and M6 tracks were taken before a
signal was routed (column at x = 367 um, y from 109 to 134 um):

::

    x  367.1  M2  576/ 650  M4  525/ 523  M6  388/ 392   (usage/capacity)
    x  371.6  M2  598/ 650  M4  400/ 523  M6  259/ 392

The rails of the top's rows climbed to every M7 strap, 2.56 um apart for
each supply, and every stack put pads on M3, M4 and M6 at its rail. Each pad
blocks the tracks at the rail's height, and since the stacks repeat along the
whole strip, those tracks are lost to every horizontal route. All the top's
buses run horizontally in the 27 um strip, so it overflowed where the top's
logic is densest.

Above the port band each rail now keeps the stack of every fourth strap of
its net, offset by one strap from rail to rail, so that a column of straps
blocks a quarter of the rails' tracks (the specification, section 9). A short
rail in a channel keeps at least one stack, and the port band's rails keep
all of theirs, because a first trial that thinned them put the top's worst
drop into the band (0.67% against r05's 0.53%). The grid generator now keeps
5,651 of 16,698 VDD stacks and 5,655 of 16,713 VSS stacks.

Four smaller causes were fixed with it:

* Each layer's capacity hold-back has its own value and reason (M2 0.25, M3
  0.20, M4 0.10 at the top and 0.15 in the partition, whose SRAM pins escape
  on it, M5 0.10, M6 and M7 0). The reserved tracks and the power stacks are
  blockages already and were counted a second time by a flat 0.25.
* Sixteen of the top's clock gates and the roots of their trees stood in one
  6 um square in the middle of the strip. The gates now keep 20 free sites on
  each side.
* A hold miss of 0.75 ps at global route started the repair there, which with
  no margin also padded every end that met hold narrowly: 2,781 buffers,
  which overfilled the port band (95 tracks over). The top now repairs hold
  at global route with a 1 ps allowance and closes it after detailed routing.
* The router writes a congestion report only where routes overflow, so an
  old report stood after a clean run. The stage now removes it first and
  writes an empty one.

The trials are listed below, each judged at the top's global route.

==========================================================  =========  ==========
Top trial                                                   Overflow   Demand
==========================================================  =========  ==========
Run r05                                                     259        465,681
Per-layer adjustments, unit regions, logic cones included   9,302
Unit regions fencing registers only                         20,298
Unit regions with room between them                         698        569,628
Unit regions and every second rail stack                    91         564,692
Every second rail stack, no regions                         27 (20)    459,446
Every fourth rail stack                                     13         457,095
Port band keeps its stacks, M6 0.05                         13 (95)    457,495
1 ps hold allowance at global route, M6 0                   3          456,549
M4 0.10                                                     2          455,925
Clock gates padded (run r06)                                0 (0)      448,724
==========================================================  =========  ==========

Demand is the router's usage over all layers, in tracks. Figures in brackets are
those of the second pass after repair at global
route. The unit regions placed each lane's walker and north port above its
own partition, and the bus slave, register file and error log by the north
pins, as fences of the router's placer. Cells outside a fence could not enter
it, so the logic between two units piled at the fence edges, and even with
room left between the fences the regions raised the wire demand by 23% and
lost 8 ps of setup at global route against the same grid without them. They
were not kept. The picture of the top's cells by unit (``scrb_top_units.png``)
shows where the placer puts the units without them.

In the partition the per-layer adjustments alone removed the one track over.
A soft placement blockage along the pin edge of the 64x256 SRAM, tried with
them, moved the tightest spot 4 um east and cost 9 ps of setup, so it was not
kept.

The maps below are drawn from the router's congestion report of the top,
before (run r05) and after (run r06).

.. image:: scrb_top_congestion_r05.png

.. image:: scrb_top_congestion_r06.png

Global routing now ends with no overflow at both levels, in its first pass
and after the repair pass, and detailed routing with 0 violations.

3 Hold margins
==============

With the new layout the top's hold fell to +6.5 ps at FF at sign-off, against
run r05's +9.2 ps, and the partition's was +6.2 ps against +6.3 ps. The router
read the top's hold about 2 ps better than sign-off. Functional hold is now
repaired after detailed routing to 12 ps at the top, and the ECO stage keeps
its 3 ps for shift-mode hold. A 12 ps margin in the ECO stage as well
repaired shift paths at the cost of 34 ps of setup, so the two margins are
set apart.

In the partition a margin of 10 ps gave +9.6 ps at sign-off, but it changed
the partition's views, and the top's tree then put the top's registers 34.4
ps from the partitions' mean (whole skew 99.7 ps at SS). The tree builder
balances the top's registers against the partitions' latency as the views
give it, which is the path to the latest register, about 20 ps after the
registers' mean. Buffers in front of the partition clock pins, one to three
BUFx4, moved the offset to 23.9, 47.6 and 69.4 ps, because each new top
layout balanced differently. A 5 ps margin changed nothing, and an 8 ps
shift-mode margin in the partition's ECO stage changed the views as well.
The partition keeps 3 ps, and its hold stays 0.1 ps under run r05's.

4 Clock budget
==============

The skew split of design review R8 missed two shares in run r05 (49.3 ps
inside a partition against 40, 27.7 ps from the top's registers to the
partitions' mean against 20). With run r06's top the second share is met
(18.8 ps). Two partition trees were tried for a shorter insertion delay,
judged by the tree builder's own figures at SS:

==========================================  ===============  ======
Partition tree                              Latency (ps)     Levels
==========================================  ===============  ======
BUFx4 to BUFx12f, BUFx16f root (kept)       195.6 to 215.1   5
BUFx8 to BUFx16f, BUFx24 root               195.7 to 219.3   6
As above, slew aim 80 ps in place of 60     198.1 to 221.8   6
==========================================  ===============  ======

Neither was shorter. The split was then re-derived from the measured
insertion delays and the 5% derate (the specification, section 9) and
reviewed twice on the requirements and the specification alone (design
review, R10). The first review rejected a split whose four shares were to
add up to 100 ps. The second accepted, with changes, a derivation by the
window of derated register arrivals with three classes budgeted on their
own. The skew check now reports the window and fails on a class over its
budget.

========================================  ======  ======  ======  ======
Skew (ps), ``make checks-skew``           Budget  SS      TT      FF
========================================  ======  ======  ======  ======
Any two core registers                    100     89.2    65.2    53.4
Window without credit                     100     95.9    69.8    56.9
Two registers in one partition            50      49.1    36.1    31.7
Spread of the partition clock pins        15      9.8     5.9     3.7
Top registers to partitions' mean         20      18.8    13.4    10.0
========================================  ======  ======  ======  ======

The class inside a partition meets its budget by 0.9 ps at SS, and the top's
registers by 1.2 ps, so a later layout may miss them.

5 Mutants
=========

A new directed case in the testbench's ``snoop`` run queues 40 corrected
lines behind a waiting head and snoops every queued line but the head. The
sign-off command's mutant check on the partition (``--only
lock,design,bench,coverage,mutants``) then caught 30 of 30 mutants and 18 of
20 in control logic, against 29 of 30 in run r05. At the top it caught 29 of
30 and 18 of 20 as before. The survivors at both levels, and the reasons
that a short run can't reach them, are listed in the testbench notes,
section 8.

6 Sign-off runs
===============

``signoff run signoff/scrb_subch.toml -j 8 --record`` and then
``signoff run signoff/scrb_top.toml -j 8 --record`` were run on the layouts
of commit 53c58ca in the working build, with the locked outline goals and an
empty pending list. They wrote both levels' rows of ``runs/signoff.csv``
(commit 3c1a5a9) and ended::

    SIGNOFF PASS scrb_subch: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS scrb_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The main figures of the two runs are given below, against run r05.

==================================  ===============  ===============
Figure                              r05              r06
==================================  ===============  ===============
Partition setup at SS               +24.1 ps         +25.4 ps
Partition hold (FF)                 +6.3 ps          +6.2 ps
Top setup at SS                     +43.4 ps         +64.1 ps
Top hold (FF)                       +9.2 ps          +12.4 ps
Top IR drop, VDD and VSS            0.53%, 0.23%     0.59%, 0.47%
Partition IR drop, VDD and VSS      0.70%, 0.75%     0.70%, 0.75%
Power on the workload, top (TT)     137.4 mW         137.3 mW
Top outline goal (91,519.0 um2)     91,518.8 um2     91,518.8 um2
Partition outline goal (10,605.0)   10,604.4 um2     10,604.4 um2
==================================  ===============  ===============

The top's drop rose with the thinner rail stacks and stays under its 1.0%,
worst at the root clock buffer in the strip (4.1 mV). The signoff drc deck
ran on 191 of the top's 952 windows and 36 of the partition's 121, its own
sampling, and found no marker beyond the rule classes that stock blocks
break. Both runs passed their outline goals, ``levels`` at the top, and the
mutant check (30 of 30 and 18 of 20 in the partition, 29 of 30 and 18 of 20
at the top).

7 Own checks
============

``make -k checks`` ran at the end of the clean-checkout ``make signoff`` of
Run r07: Release 1.0, on the same layouts (their final DEFs equal this run's
byte for byte), and printed::

    ok    flat SS: setup WNS 18.5 ps TNS 0.0 ps, hold WNS 20.8 ps TNS 0.0 ps
    ok    flat TT: setup WNS 233.1 ps TNS 0.0 ps, hold WNS 12.4 ps TNS 0.0 ps
    ok    flat FF: setup WNS 323.2 ps TNS 0.0 ps, hold WNS 6.6 ps TNS 0.0 ps
    ok    skew SS: 89.2 ps (limit 100), top to partition 89.2 ps, split 49.1 / 9.8 / 18.8 ps
    ok    skew TT: 65.2 ps (limit 100), top to partition 65.2 ps, split 36.1 / 5.9 / 13.4 ps
    ok    skew FF: 53.4 ps (limit 100), top to partition 51.4 ps, split 31.7 / 3.7 / 10.0 ps
    ok    slvt: 1.5% of 172639 cells over all levels, limit 28% at every level
    ok    clock trunks: 132 clock trunk nets, 2006.10 um, 98.7% on M5/M6, the rest pin access
    ok    padding: all 10160 cells with 5 or more signal pins keep 1 site each side
    ok    reserved tracks: no cell or port pin shape on 403 reserved tracks, one in 4 of M6
    ok    reserved tracks: no routing on 403 reserved tracks, one in 4 of M6 (3519 wire shapes on M6)
    ok    clock trunks: 153 clock trunk nets, 3385.15 um, 98.8% on M6/M7, the rest pin access
    ok    padding: all 5588 cells with 5 or more signal pins keep 1 site each side
    ok    reserved tracks: no cell or port pin shape on 2638 reserved tracks, one in 4 of M7
    ok    reserved tracks: no routing on 2638 reserved tracks, one in 4 of M7 (6235 wire shapes on M7)
    ok    fourstate rtl: 53 control outputs known for 400 cycles after reset
    ok    fourstate netlist: 53 control outputs known for 400 cycles after reset
    ok    scan scrb_subch (final.v): 8 chains shift 96 bits each, lengths as traced
    ok    scan scrb_top (final.v): 52 chains shift 96 bits each, lengths as traced

8 Not checked
=============

The project's skew check measures the functional mode only. The top's
registers meet their 20 ps budget against the partitions' mean by 1.2 ps, and
the tree builder's balance moves by 15 ps from one partition layout to the
next. The partition's hold stays 0.1 ps under run r05's. The signoff drc
deck samples its own windows of each level (section 6).
