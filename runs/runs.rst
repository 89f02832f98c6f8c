.. ----------------------------------------------------------------------------
.. runs.rst  Table of layout runs
.. ----------------------------------------------------------------------------

=======================
Friarbird-SCRB Runs
=======================

1 Runs
======

Each run below was made with ``make`` from the commit named. Slacks are setup
slacks at SS (0.63 V, 100 C) with 5% OCV and 30 ps of uncertainty, with ideal
clocks before the clock tree. Hold, overflow and DRC counts come with routing
and are not measured before it. Area is the cell area without SRAMs, taps and
fill.

.. list-table::
   :header-rows: 1
   :widths: 6 12 10 12 9 9 8 9 8 17

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold
     - Overflow
     - DRC
     - Area um2
   * - r01
     - scrb_subch
     - f93f363 and the flow before 39ab4e0
     - detailed placement
     - -94.0
     - -94.0
     - n/a
     - n/a
     - n/a
     - 1,700 (stub queue)
   * - r02
     - scrb_subch
     - 39ab4e0
     - detailed placement
     - +29.8
     - 0
     - n/a
     - n/a
     - n/a
     - n/a (WBQ_DEPTH 16)
   * - r02
     - scrb_top
     - 39ab4e0
     - detailed placement
     - +46.7
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - r03
     - scrb_subch
     - 9ba5e5a
     - detailed placement
     - +29.8
     - 0
     - n/a
     - n/a
     - n/a
     - 3,260 (WBQ_DEPTH 32)
   * - r03
     - scrb_top
     - 9ba5e5a
     - detailed placement
     - +36.7
     - 0
     - n/a
     - n/a
     - n/a
     - 1,902

   * - r04
     - scrb_subch
     - d7fe408
     - GDS, sign-off run 4
     - +24.1
     - 0
     - +6.3 (FF)
     - 1 track
     - 0
     - n/a
   * - r04
     - scrb_top
     - d7fe408
     - GDS, sign-off run 1
     - +84.2
     - 0
     - +6.4 (FF)
     - 575 tracks
     - 19
     - n/a
   * - r05
     - scrb_subch
     - eacab9c
     - GDS, sign-off run 6
     - +24.1
     - 0
     - +6.3 (FF)
     - 1 track
     - 0
     - n/a
   * - r05
     - scrb_top
     - eacab9c
     - GDS, sign-off run 3
     - +43.4
     - 0
     - +9.2 (FF)
     - 259 tracks
     - 0
     - n/a
   * - r06
     - scrb_subch
     - 53c58ca
     - GDS, recorded sign-off run
     - +25.4
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - n/a
   * - r06
     - scrb_top
     - 53c58ca
     - GDS, recorded sign-off run
     - +64.1
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - n/a
   * - r08
     - scrb_subch
     - release 1.1
     - GDS, recorded sign-off run
     - +24.5
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - n/a
   * - r08
     - scrb_top
     - release 1.1
     - GDS, recorded sign-off run
     - +46.1
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - n/a
   * - r09
     - scrb_top
     - release 1.2, ECO on r08's routed top
     - GDS, recorded sign-off run
     - +41.1
     - 0
     - +5.3 (FF)
     - none on the changed nets
     - 0
     - 3,049.7 (release 1.1: 3,031.8)
   * - r10
     - scrb_subch
     - 4130485, release 1.2 RTL at 909 ps
     - GDS, sign-off slack and clocks
     - +12.1
     - 0
     - +4.8
     - n/a
     - n/a
     - 4,827.5 at synthesis
   * - r10
     - scrb_top
     - 4130485, release 1.2 RTL at 909 ps
     - GDS, flow timer
     - +24.9 (flow)
     - 0
     - +12.3 (flow)
     - n/a
     - n/a
     - 1,662.5 at synthesis
   * - r11a
     - both
     - 899e9be, kept outline
     - GDS, sign-off runs
     - +35.3 / +51.4
     - 0
     - +6.2 / +12.7
     - n/a
     - 0
     - n/a
   * - r11b
     - flat
     - a5c0022, decoder and walker
     - GDS, own checks
     - -88.8 (flat)
     - -88.8
     - +6.1 (flat)
     - n/a
     - n/a
     - n/a
   * - r11c
     - flat
     - 8580e62
     - GDS, own checks
     - +34.3 (flat)
     - 0
     - +6.1 (flat)
     - n/a
     - n/a
     - n/a
   * - r11d
     - flat
     - ea04bca, counters
     - GDS, own checks
     - +10.5 (flat)
     - 0
     - +4.9 (flat)
     - n/a
     - n/a
     - n/a
   * - r12
     - scrb_subch
     - c58ec1a, frozen grade RTL
     - GDS, recorded sign-off runs
     - +32.2
     - 0
     - +5.1
     - none
     - 0
     - 4,835.2 at synthesis
   * - r12
     - scrb_top
     - c58ec1a, frozen grade RTL
     - GDS, recorded sign-off runs
     - +36.1
     - 0
     - +2.4
     - 3 tracks on 3 edges
     - 0
     - 1,830.8 at synthesis
   * - r13
     - scrb_subch
     - 1bcb890, release 2.0
     - GDS, release sign-off runs on a clean clone
     - +32.2
     - 0
     - +5.1
     - none
     - 0
     - 4,835.2 at synthesis
   * - r13
     - scrb_top
     - 1bcb890, release 2.0
     - GDS, release sign-off runs on a clean clone
     - +36.1
     - 0
     - +2.4
     - 3 tracks on 3 edges
     - 0
     - 1,830.8 at synthesis
   * - r14
     - both
     - 1bcb890, release 2.0's databases
     - power breakdown only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r15
     - scrb_subch
     - 2b5189e, SRAM clock gates and spares
     - GDS, recorded sign-off runs
     - +25.1
     - 0
     - +7.0
     - none
     - 0
     - 4,846.2 at synthesis
   * - r15
     - scrb_top
     - 2b5189e, SRAM clock gates and spares
     - GDS, recorded sign-off runs
     - +4.1
     - 0
     - +7.5
     - none
     - 0
     - 1,830.8 at synthesis
   * - r16
     - scrb_subch
     - 488f7b9, release 2.1
     - GDS, release sign-off runs on a clean clone
     - +25.1
     - 0
     - +7.0
     - none
     - 0
     - 4,846.2 at synthesis
   * - r16
     - scrb_top
     - 488f7b9, release 2.1
     - GDS, release sign-off runs on a clean clone
     - +4.1
     - 0
     - +7.5
     - none
     - 0
     - 1,830.8 at synthesis
   * - r17
     - scrb_subch
     - 04227f0, revision 3 ECO on spares
     - metal-only ECO to GDS, sign-off without the function group
     - +25.2
     - 0
     - +7.0
     - none
     - 0
     - release 2.1's cells
   * - r17
     - scrb_top
     - 04227f0, revision 3 ECO on spares
     - edit stage, stopped on nets routed on M6 and M7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release 2.1's cells
   * - r17
     - scrb_top
     - a9d92f8, revision 3 ECO on spares
     - metal-only ECO to GDS, sign-off without the function group
     - +7.2
     - 0
     - +7.4
     - none
     - 0
     - release 2.1's cells
   * - r19
     - scrb_subch
     - c2d6544, release 2.2 attempt
     - release run on a clean clone; record check failed on a figure missing from the record
     - +25.2
     - 0
     - +7.0
     - none
     - 0
     - release 2.1's cells
   * - r19
     - scrb_top
     - c2d6544, release 2.2 attempt
     - release run on a clean clone; levels and record checks failed on the partition run and the missing figure
     - +7.2
     - 0
     - +7.4
     - none
     - 0
     - release 2.1's cells
   * - r20
     - scrb_subch
     - 7a397db's RTL, b82a559's flow
     - GDS, flow's estimate
     - +30.9 (flow)
     - 0
     - +5.6 (flow)
     - none
     - 0
     - 4,847.6 at synthesis
   * - r20
     - scrb_top
     - 7a397db's RTL, b82a559's flow
     - GDS, flow's estimate; partition outputs missed
     - -4.8 (flow)
     - -19.8 (flow)
     - +13.3 (flow)
     - none
     - 0
     - 1,844.8 at synthesis
   * - r20
     - scrb_subch
     - 813b455, release 2.2 laid out again
     - GDS, recorded sign-off runs
     - +22.0
     - 0
     - +5.3
     - none
     - 0
     - 4,847.6 at synthesis
   * - r20
     - scrb_top
     - 813b455, release 2.2 laid out again
     - GDS, recorded sign-off runs
     - +43.0
     - 0
     - +6.8
     - none
     - 0
     - 1,844.8 at synthesis
   * - r21
     - scrb_top
     - 218b128's RTL, run r20's flow
     - GDS; sign-off failed drop and port skew
     - +26.5 (flow)
     - 0
     - +12.1 (flow)
     - none
     - 0
     - 1,845.5 at synthesis
   * - r21
     - scrb_subch
     - d7829c3, AXI readies mended
     - GDS, recorded sign-off runs; layout as r20's
     - +22.0
     - 0
     - +5.3
     - none
     - 0
     - 4,847.6 at synthesis
   * - r21
     - scrb_top
     - d7829c3, AXI readies mended
     - GDS, recorded sign-off runs
     - +26.0
     - 0
     - +4.4
     - none
     - 0
     - 1,845.5 at synthesis

The records of the runs that decided something are in this folder. Runs r01 to
r03: Trial Placement covers the first placements of both levels, the patrol
ready path and the queue depth. Partition: First Routed Sign-Off Runs and Top:
First Routed Sign-Off Run cover run r04, the first routed layouts and their
sign-off runs, and Run r04: Own Checks the project's own checks on them. Run
r05: Second Routed Pass and Sign-Off covers run r05, the top's power grid,
port band, trunk layers and ECO stage, both levels' recorded sign-off runs,
the own checks and the trials of a designed clock trunk. Run r06: Route
Overflow, Hold Margins and the Clock Budget covers the top's rail stacks, the
per-layer route capacity, the hold margins and the re-derived clock budget,
and Run r07: Release 1.0 the release sign-off. Run r08: Release 1.1,
Forwarded Clock, Capture Mode and Models covers the AXI budgets at the
forwarded clock's pin, the capture mode, the top's clock balance on the
routed tree, the timing models and the release sign-off. Run r09: Release
1.2, Pass Completion as a Functional ECO covers the patch computed from the
patched netlist, the routing of the changed nets in a session of their own,
the timing before and after and the release sign-off. Run r10: Baseline of
the 1.1 GHz Grade covers release 1.2's RTL laid out at 909 ps, Run r11:
Closure Runs of the 1.1 GHz Grade the runs that led to the freeze, and Run
r12: The 1.1 GHz Grade on the Frozen RTL its recorded sign-off runs at 909
ps and at 1.0 GHz, the own checks and the hand-off. Run r13: Release 2.0,
the 1.1 GHz Grade covers the release runs on a clean clone, whose layouts
equal run r12's byte for byte. Run r14: Power Baseline of Release 2.0
breaks release 2.0's power down by figure, unit and clock gating, and Run
r15: Power Recovery and Spare Cells of Release 2.1 covers the SRAM clock
gates, the spare clusters, the closure changes that they asked for and the
recorded sign-off runs. Run r16: Release 2.1, Power Recovery and Spare
Cells covers the release runs on a clean clone, whose layouts equal run
r15's byte for byte. Run r17: Revision 3 ECO Trials on Release 2.1's
Layouts covers the metal-only ECO of both levels on their spares, its
failed trials and its sign-off runs without the function group, and Run r18: Snoop Path Loss between Releases 2.0 and 2.1
the cause of release 2.1's thinner top setup and its fix. Run r19: Release
Runs of Release 2.2, First Attempts covers the release runs that failed and
why. Run r20: Release 2.2 Laid Out Again covers why the two mends of
revision 3 needed a new layout, the partition's output margin that the
first layout asked for, and the recorded sign-off runs. Run r21: Release
2.2 with the AXI Readies Mended covers the top laid out again after the AXI
slave's readies were mended, the root clock buffer's drop and the divider's
port skew that its first layout showed, and the recorded sign-off runs. Runs
r10 to r21 are at 909 ps. From r04 on, the
slacks are the sign-off command's (or the flow's or flat timing's where the
row says so), on extracted parasitics with propagated
clocks, and overflow is global routing's count before detailed routing, which
closed with no router violation at both levels. DRC counts markers that stock
blocks do not have.
