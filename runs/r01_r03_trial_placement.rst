.. ----------------------------------------------------------------------------
.. r01_r03_trial_placement.rst  First placements of both levels
.. ----------------------------------------------------------------------------

======================================
Runs r01 to r03: Trial Placement
======================================

1 Patrol ready path (r01)
=========================

The first placement of the partition ran with a stand-in for the write-back
queue, to bring the flow up before the queue's RTL existed. One path failed at
SS with ideal clocks.

::

    slack_ps   depth   start          end
    -93.7      6       pat_ready      walk_ready

``pat_ready`` enters at the south edge and ``walk_ready`` leaves from a
register at the north edge, so the path crossed the whole partition. The
patrol buffer's ready register took the pop of the same cycle into its next
state. The fix computes ``walk_ready`` from the buffer's level without that
cycle's pop. The buffer then reports full for one cycle more after a pop,
which costs nothing at the walkers' rate. The path left the report in r02.

2 Queue depth (r02)
===================

With the whole RTL in place, the partition was synthesized at three queue
depths to set ``WBQ_DEPTH`` against the plan's 22,000 cells a partition.

=============  ==================
WBQ_DEPTH      Cells at synthesis
=============  ==================
8              15,298
16             16,541
32             18,132
=============  ==================

32, the largest depth allowed, comes nearest. The partition stays about 16%
under the plan's estimate with the parameter at its limit. No function was
added to make up the difference, because the estimate was an estimate and
every unit is at full size.

3 Both levels placed (r03)
==========================

Run r03 is the commit that sets ``WBQ_DEPTH`` to 32. Both levels reach
detailed placement with no failing path at SS.

=======================================  ==============  ==============
Figure                                   scrb_subch      scrb_top
=======================================  ==============  ==============
Cells at synthesis                       18,441          10,379 own
Registers                                5,240           3,430
Placed cells with taps                   20,989          12,914
Outline (um)                             102.8 x 103.1   675.2 x 135.5
Starting utilization (scan checkpoint)   51.8%           n/a
Utilization after placement              53.6%           72.0%
Channels between partitions (um)         n/a             11.664
SLVT share of cells                      3.6%            1.5%
WNS at global placement (ps)             +43.3           +61.7
WNS at detailed placement (ps)           +29.8           +36.7
Scan chains                              8 of 655 flops  4 of 857 or 858
=======================================  ==============  ==============

The top's utilization counts the six partitions as macros. The top's own
cells, 10,379 at synthesis, are under the plan's 13,000.

The worst paths after detailed placement are these.

::

    scrb_subch
    29.8   9   u_wbq.wb_state[1]            u_wbq.wb_data[118]
    37.6  22   u_mgmt.u_csr.request_addr[7] u_mgmt.u_evt_fifo.entry1[9]
    scrb_top
    36.7  29   g_lane[0].u_walker.walk_addr[2]  g_lane[0].u_walker.walk_addr[33]

The write-back data path is the queue's output multiplexer behind its state
register, and the top's is the 34-bit address increment of a walker. Both meet
with ideal clocks. They are the first to watch once the clock tree and its
latency are in.

The partition's netlist after scan stitching was proved equivalent to its RTL
with ``scan_en`` held low. The floorplan check passed at both levels, and it
failed, as it must, on a settings copy that asks for 70% starting utilization.

4 Not checked
=============

Clock tree, routing, hold, IR drop, DRC and LVS were not run. The placement
slack uses ideal clocks, and the SRAM timing rests on their typical view, so
every figure above is an estimate.

.. image:: scrb_subch_placed.png
   :width: 40%

.. image:: scrb_top_placed.png
   :width: 100%
