.. ----------------------------------------------------------------------------
.. r21_axi_readies.rst  Release 2.2 with the AXI readies mended
.. ----------------------------------------------------------------------------

================================================
Run r21: Release 2.2 with the AXI Readies Mended
================================================

1 Run
=====

Run r21 lays out the top again after the AXI slave's readies were mended,
and signs off the four configurations of the grade on the result. In
release 2.2 as run r20 left it, ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` were registers cleared by the synchronized AXI reset, so
they could still be high in the first ``axi_clk`` cycle in which the slave
was in reset, and a transfer taken there got no response (review row R40).
Each is now its register ANDed with the synchronized reset, which is itself
a register (commit 218b128). The readies clear from ``axi_clk`` cycle 2
after ``axi_rst_n`` falls instead of 3 (Friarbird-SCRB Interface, sections
3.1 and 4.6). Only the top's RTL changed, and the partition's layout came
out byte for byte as run r20's (final DEF ``2901b8b5``).

2 Tests
=======

The revision 3 testbench's AXI reset table takes the new figures. Its run
``reset_timing`` applies a bus reset at ten offsets of a write and a read,
so that each ready is high in the cycle before its figure in some trial.
The ready check around the testbench judges the three readies against the
slave's synchronized reset in every ``axi_clk`` cycle (Friarbird-SCRB Ready
Check). Both were run on the RTL before the mend (``rtl.patch`` of commit
dcf1446) and after it, with the results below.

=================================  ============================  ===========
Test                               Before the mend               After
=================================  ============================  ===========
``reset_timing`` (testbench)       BENCH FAIL, 15 errors         BENCH PASS
``make ready-check``, 9 runs       READY FAIL in ``resets``,     READY PASS
                                   ``resets_bus`` and
                                   ``reset_timing``
``make ready-check-bad`` mode 5    n/a                           fails as it
                                                                 must
``make eco-lockstep``, 16 runs     pass                          2 runs
                                                                 missed, then
                                                                 pass
=================================  ============================  ===========

The first errors before the mend were these:

.. code-block:: text

   ERROR 1387.0 ns: reset_timing: s_axi_arready not at its reset value in clk cycle 4 after axi_rst_n fell, table 4
   ERROR 1388.5 ns: s_axi_arready 1 in axi_clk cycle 693 of a bus reset, expected 0

The lockstep comparison with release 1.2 then failed ``resets,reset_timing``
and ``resets_bus`` on ``LOCKSTEP MISMATCH s_axi_awready ... release 1.2
'h1, grade 'h0``, where release 1.2 raises a ready in the first cycle of the
slave's reset. Its revision 3 variant now takes release 1.2's readies as 0
in the cycles in which revision 3's slave is in reset, and all 16 runs pass
with 22 such cycles left out (Friarbird-SCRB Lockstep Comparison, section
6). Compared whole (``--unmask readies``), both runs fail as they must.

3 First Layout
==============

``make gds`` on the mended RTL with run r20's flow met timing by the flow's
estimate (top +26.5 ps setup, +12.1 ps hold). The sign-off run of
``signoff/scrb_top_1100.toml`` failed two checks that run r20 had passed:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1627 s
           fail drop/VDD: 1.0401 % (at most 1), 7.28 mV at clkbuf_0_clk (335.34, 104.76)
   FAIL  clocks       16 of 18 items passed, 1729 s
           fail port_skew/shift/SS/clk: 0.25239 ns (at most 0.25), u_axi_clk_div.divided$_DFF_P_/CLK at 0.1704, mean 0.4227; 1 of 102 port registers over
           fail port_skew/capture/SS/clk: 0.25239 ns (at most 0.25), ...

The run was stopped after that configuration.

The drop was the root clock buffer's own. The top keeps every fourth stack
from a rail up to its M7 straps, to spare the horizontal tracks above the
partitions. The root buffer (BUFx16f, 34 uW, about 49 uA) stood in the
channel between ``u_subch2`` and ``u_subch3``, at the left end of a 7.6 um
rail segment whose only VDD stack was at x = 336.768 um, 1.4 um away. Its
neighbours read 7.2 mV, and the rows above and below it under 4.3 mV. In run
r20 the same buffer read 6.3 mV (0.90%).

The port skew is the divider's. The tree builder taps the ``axi_clk``
divider about 250 ps ahead of the top's registers, so that the divided
clock's own tree brings the AXI registers level with the core clock's. The
test modes time the divider as a port register, held to 5% of their 5 ns
period from the port registers' mean, and it missed by 2.4 ps.

4 Fixes
=======

Both fixes are in the top's flow (commit d7829c3). Before global routing,
each rail of a root clock buffer gets the stack of the nearest strap on
either side where the grid dropped it, copied from a kept stack (two VDD
and two VSS stacks at the two root buffers). After the tree and the
partition pins, delay stages go on a divider's clock pin until its lead on
the middle of the top's registers is within 200 ps by the flow's estimate
(two stages, 187.9 ps). The partition keeps every stack and has no
divider, so its layout is unchanged.

``signoff run --only ir,clocks`` on the second layout, with its own output
folder, gave the figures below, which the recorded run repeated.

=========================  ===================  ===================
Figure (SS, 909 ps)        First layout         Second layout
=========================  ===================  ===================
Top drop, VDD              1.04% (root buffer)  0.66%, elsewhere
Top drop, VSS              not read             0.64%
Divider port skew, shift   252.4 ps             192.1 ps
and capture
AXI port registers after   not read             54 ps (bar 91 ps)
clk's, func
Top setup, hold (flow)     +26.5, +12.1 ps      +35.3, +13.2 ps
=========================  ===================  ===================

The AXI registers now run about 55 ps after the core clock's, which only the
crossings between the two clocks see, and these met setup and hold in every
mode and corner.

5 Sign-off
==========

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` was run at commit
d7829c3 on the second layout (final DEFs ``2901b8b5`` and ``4aba2e38``) and
exited 0 after 158.4 minutes, and ``runs/signoff.csv`` holds its figures. Every configuration gave SIGNOFF
PASS, as given below.

================  =========  ======  ========  ========  ==========  =======
Configuration     Verdict    Checks  Setup     Hold      Power       Minutes
================  =========  ======  ========  ========  ==========  =======
scrb_subch_1100   PASS       28      +22.0 ps  +5.3 ps   19.52 mW    22.4
scrb_top_1100     PASS       29      +26.0 ps  +4.4 ps   121.84 mW   48.5
scrb_subch        PASS       28      +58.0 ps  +5.3 ps   17.79 mW    21.3
scrb_top          PASS       29      +117.0    +4.4 ps   111.07 mW   43.4
================  =========  ======  ========  ========  ==========  =======

The top's worst hold is +4.4 ps in the capture mode at FF, from
``scan_en`` to the AXI reset synchronizer's first stage (run r20: +6.8 ps).
Static IR drop (worst rail) is 0.84% at the partition and 0.66% at the top
at 909 ps, and 0.77% and 0.60% at 1.0 GHz. The top's setup at 909 ps is
17.0 ps below run r20's, on the snoop feed-throughs from ``mc0_snp_addr``
into ``u_subch0``, and its power 0.23 mW above. Both power goals are met (23.46 and 144.5 mW). Coverage equals run r20's (lines 99.693% and 99.31%, branches
98.729% and 98.472%). The partition's mutants and survivors (99 and 107)
are run r20's. At the top, the mended RTL changes the draw: the control
mutants caught 18 of 20 with 3 set aside, and the survivors are 92, as
before, and 112, which is new.

Mutant 112 inverts bit 1 of the error log's head pointer in every cycle out
of reset, so the head alternates between its value and that value plus 2
from cycle to cycle. Every register access is performed in the core domain
at one phase of the divided bus clock, which the core reset sets, so every
read of ``LOG_DATA0`` and ``LOG_DATA1`` meets the head at its right value,
and no port shows the mutant. The same change made by hand in the RTL
passed ``+test=errlog`` in the four-state simulator, where a head that
starts at 2 instead failed it (``LOG_DATA0 of entry 0 (0x0020) reads
0x40097382, expected 0x00096000``). The mutant is listed, not killed.

6 Own Checks and Hand-off
=========================

``make signoff`` ran the own checks on the same databases, with the
following results.

=========================  ==================================================
Check                      Result
=========================  ==================================================
Flat timing                setup +17.5 ps (SS), hold +6.2 ps (FF)
Skew                       92.3 / 71.1 / 60.6 ps at SS / TT / FF; classes
                           54.6, 7.3, 17.1 ps (SS), 34.5, 9.2, 11.3 ps (FF)
SLVT share                 1.9% of 188,671 cells
Rules report               clean at both levels
Four-state                 53 control outputs known, RTL and netlist
Scan shift                 8 and 52 chains, 96 bits each
Spares                     208 and 273 in place and free, every register
                           within 16.2 and 15.6 um of a cluster
Bad inputs                 every check failed on its bad input
``rev3-bad``               modes 1 to 11 fail as they must
``ready-check``            9 runs, BENCH PASS and READY PASS
``ready-check-bad``        modes 1 to 5 fail as they must
``eco-lockstep``           16 runs, 639,286 cycles equal; bad input caught
Induction proofs           counter flags, SRAM counters, tracked words and
                           SRAM gates proved; every bad copy fails; the
                           statistics unit proved, 112 of 112 cases
=========================  ==================================================

Flat setup fell from run r20's +42.5 ps and skew at SS rose from 83.4 ps,
with the top's new tree. Both stay within their limits (0 and 100 ps).

``make handoff`` read the views of both levels back in the functional,
capture and shift modes at SS, TT and FF (133 s), and ``make handoff-bad``
failed as it must. The top's model reads AXI hold at FF as +30.4 ps against
flat timing's +61.8 ps (run r20: +45.0 and +74.2 ps). ``make lef-check``
found both abstracts equal to release 1.2's (1,245 and 6,637 pins).

7 CI
====

``make ci`` passed on a clean clone of commit c5d48f6 (the mend, the
extended ready check and the lockstep variant, before the flow fixes) with
an empty home folder in 2,009 s, while the first sign-off run used eight
cores, and on a clean clone of commit 799d3b8 (this record) in 1,527 s on
an otherwise idle machine.

8 Not Checked
=============

The ready check runs on the RTL only. The valids ``s_axi_bvalid`` and
``s_axi_rvalid`` and ``irq`` still clear one ``axi_clk`` cycle after the
readies, at the slave's first edge in reset, as the interface's reset table
gives. The release runs (``--release`` on a clean clone) were not made, so
release 2.2 is not released.
