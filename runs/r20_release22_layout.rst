.. ----------------------------------------------------------------------------
.. r20_release22_layout.rst  Release 2.2 laid out again from revision 3
.. ----------------------------------------------------------------------------

=====================================
Run r20: Release 2.2 Laid Out Again
=====================================

1 Run
=====

Run r20 lays out both levels again from the revision 3 RTL with its two
mends (a rank-device flag set in the cycle of its clearing ``RD_FLAGS``
write stays set, and ``walk_ready`` and ``evt_ready`` are low in every cycle
of a partition reset), and signs off the four configurations of the grade
on the result. The machine was replaced before the run, and ``make gds``
first rebuilt release 2.1 from the earlier tree (b82a559): its final DEFs
came out byte for byte as run r15's (``10e27438`` and ``b6ada981``).

2 Why Not in Spare Cells
========================

Revision 3 without the mends was made in metal only on release 2.1's
spares (run r17). The flag mend needs, for each of the 20 flags, its
increment's threshold test without the flag's own state. Release 2.1's
netlist has no such net. Synthesis folded the flag into each flag's primed
terms, for example for flag 4:

.. code-block:: text

   _06432_ <= _20422_ AO33x2 A1=_00855_ (flag QN) A2=net373 A3=_06430_
                             B1=_00855_ (flag QN) B2=net375 B3=_06431_
   _09325_ <= _23290_ AO331x1 A1=_06952_ A2=_00855_ A3=_00855_ B1=_06952_
                              B2=_06923_ B3=net1419 C=net1379

and the same AO33 also feeds the event's alarm, which must keep the flag
term. Every flag would need a multiplexer of its two threshold registers
(an AO22 with an inverter) and a gate to merge it, about 40 spares, while
the partition's 16 clusters hold one AO22 each. ``walk_ready`` alone would
have taken one NOR2. Since the partition's base layers change anyway, both
levels were laid out again with release 2.1's flow.

3 Layouts
=========

The first layout (commit 7a397db's RTL with b82a559's flow) met the
partition (+30.9 ps by the flow's estimate, hold +5.6 ps) and missed the
top by 4.8 ps (TNS -19.8 ps), on feed-throughs from partition outputs to
the top's ports:

.. code-block:: text

   slack_ps   depth   start                                    end
   -4.8       1       u_subch3/rsp_data[184]                   mc3_rsp_data[184]
   -4.8       1       u_subch4/rsp_data[184]                   mc4_rsp_data[184]
   -2.9       1       u_subch5/rsp_data[184]                   mc5_rsp_data[184]
   -2.1       1       u_subch4/rsp_data[162]                   mc4_rsp_data[162]

The partition's SS view asked 578 ps of clock to output at
``rsp_data[184]``, where release 2.1's asked 361 ps. In the partition the
register's path to the pin held six hold buffers ahead of its fork:

.. code-block:: text

   u_dec.rsp_data[184]$_DFF_P_/QN -> hold4012 ... hold4017 (BUFx4) -> _19563_ (INVx2)
       -> output2205 -> rsp_data[184]
       -> u_wbq.u_sram.u_ram/wd_in[184]

The clock tree stage had padded hold into the write-back SRAM's write data,
whose clock passes the SRAM's gate and arrives 128 ps after the register's,
and put the padding on the shared part of the path. The partition's own
constraints give the pin 350 ps, so the padding cost nothing there, but the
top adds its port buffer and the partition's clock offset, about 40 ps.

The fix (commit a762118): while hold is repaired at the clock tree stage,
the partition's controller outputs are timed against 410 ps (the
specification, section 15.5). The second layout put the padding on the
SRAM's branch. Its final DEFs (MD5 ``2901b8b5`` for the partition and
``176ae642`` for the top) came out the same from two builds, and the flow's
figures are given below.

=====================  ===================  ===================
Figure (flow)          First layout         Second layout
=====================  ===================  ===================
Partition setup, hold  +30.9, +5.6 ps       +20.1, +6.2 ps
Top setup, hold        -4.8, +13.3 ps       +44.4, +13.0 ps
Top TNS                -19.8 ps             0
Partition's worst      rsp_data outputs     walk_valid to
paths                                       pat_addr (+20.1 ps)
=====================  ===================  ===================

Global routing left no overflow and detailed routing no violation at
either level. Synthesis gave 18,759 cells (4,847.6 um2) for the partition
and 12,250 (1,844.8 um2) for the top's own logic, and the partition starts
at 52.6% utilization with its spares.

4 Sign-off
==========

The first ``make signoff`` on the second layout stopped in its first
configuration: the design check failed the revision 3 bench, which then read
the partitions' pins by hierarchical reference.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 49 s
           fail bench/inside: 42 places where the bench reaches inside the design:
           .../tb/scrb_tb.sv:4177 dut.u_subch5, ...

The ready check moved to a wrapper around the bench (``make ready-check``,
commit 813b455), and the bench stays at the ports of ``scrb_top``. ``make
signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` was then run at commit
813b455 on the same layouts, and ``runs/signoff.csv`` holds its figures.
Every configuration gave SIGNOFF PASS, as given below.

================  =========  ======  ========  ========  ==========  =======
Configuration     Verdict    Checks  Setup     Hold      Power       Minutes
================  =========  ======  ========  ========  ==========  =======
scrb_subch_1100   PASS       28      +22.0 ps  +5.3 ps   19.52 mW    15.7
scrb_top_1100     PASS       29      +43.0 ps  +6.8 ps   121.61 mW   36.6
scrb_subch        PASS       28      +58.0 ps  +5.3 ps   17.79 mW    18.1
scrb_top          PASS       29      +134.0    +6.8 ps   110.86 mW   35.3
================  =========  ======  ========  ========  ==========  =======

Static IR drop (worst rail) is 0.84% at the partition and 0.90% at the top
at 909 ps, and 0.77% and 0.82% at 1.0 GHz, each within its 1.0% share. The
top's drop rose from release 2.1's 0.62%, at its root clock buffer. Both
power goals are met (23.46 and 144.5 mW). The partition's power rose by
0.35 mW and the top's by 2.63 mW over release 2.1, for the new logic and
layout. Coverage and mutants equal the earlier runs of the revision 3
bench: lines 99.693% and 99.31%, branches 98.729% and 98.472%, survivors 99
and 107 at the partition and 92 at the top.

5 Own Checks and Hand-off
=========================

``make signoff`` ran the own checks on the same databases, with the
following results.

=========================  ==================================================
Check                      Result
=========================  ==================================================
Flat timing                setup +42.5 ps (SS), hold +6.2 ps (FF)
Skew                       83.4 / 64.1 / 53.2 ps at SS / TT / FF; classes
                           54.6, 1.6, 16.8 ps (SS), 34.5, 1.9, 11.1 ps (FF)
SLVT share                 1.9% of 188,406 cells
Rules report               clean at both levels
Four-state                 53 control outputs known, RTL and netlist
Scan shift                 8 and 52 chains, 96 bits each
Spares                     208 and 273 in place and free, every register
                           within 16.2 and 16.8 um of a cluster
Bad inputs                 every check failed on its bad input
``rev3-bad``               modes 1 to 11 fail as they must
``ready-check``            9 runs, BENCH PASS and READY PASS
``ready-check-bad``        modes 1 to 4 fail as they must
``eco-lockstep``           16 runs, 639,286 cycles equal; bad input caught
Induction proofs           counter flags, SRAM counters, tracked words and
                           SRAM gates proved; every bad copy fails; the
                           statistics unit proved, 112 of 112 cases
=========================  ==================================================

``make handoff`` read the views of both levels back in the functional,
capture and shift modes at SS, TT and FF (87 s), and ``make handoff-bad``
failed as it must. The top's model reads AXI hold at FF as +45.0 ps against
flat timing's +74.2 ps. ``make lef-check`` found both abstracts equal to
release 1.2's (1,245 and 6,637 pins), and ``make lef-check-bad`` failed on
its moved pin.

6 CI
====

``make ci`` passed on a clean clone of commit 3d3cf6d with an empty home
folder in 1,365 s, while the sign-off runs above used eight cores. The
top's early run on its placed DEF gave SIGNOFF PARTIAL with placement,
constrained, exceptions and sdc passed. The clone stood outside the
project's folder, so the lock was not applicable there.

7 Not Checked
=============

The ready check ran on the RTL only. The induction proofs judge release
2.1's counter units (rtl/) against release 1.2's, which shows the grade's
timing changes to be correct. Revision 3's counter units differ from
release 1.2's by design, so their changes rest on the testbench, the
lockstep comparison with its fields left out and the statistics unit's
proof. The release runs (``--release`` on a
clean clone) were not made, so release 2.2 is not released. The AXI
slave's readies can be high in the first cycle of its synchronized reset
and were not changed, because the AXI protocol keeps every valid low two
cycles before it.
