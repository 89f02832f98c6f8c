.. ----------------------------------------------------------------------------
.. r11_closure_909.rst  Closure runs of the 1.1 GHz grade
.. ----------------------------------------------------------------------------

=====================================================
Run r11: Closure Runs of the 1.1 GHz Grade, a to d
=====================================================

1 Runs
======

Each run below took both levels through the whole flow with ``make gds`` at
eight threads, in the kept outline of release 1.2, and was read by ``make
checks-flat`` and ``make checks-skew``. Run r11a was also judged by the
sign-off command's full runs of ``signoff/scrb_subch_1100.toml`` and
``signoff/scrb_top_1100.toml``. Slacks are in ps at SS for setup and at FF
for hold, and the skew split is inside a partition, between the partition
pins and from the top's registers to the partitions' mean.

=====  ========================================  =========  =========  ======  ==================
Run    RTL and flow                              Flat       Flat hold  Skew    Split
                                                 setup                 at SS
=====  ========================================  =========  =========  ======  ==================
r11a   release 1.2's RTL, kept outline           +29.9      +6.4       79.7    55.4 / 1.7 / 16.6
r11b   decoder and walker changes (a5c0022)      -88.8      +6.1       92.9    50.1 / 6.5 / 29.4
r11c   chain heads and leaf raises (8580e62)     +34.3      +6.1       77.2    50.1 / 3.9 / 13.2
r11d   counter changes, before the repair        +10.5      +4.9       87.3    47.2 / 1.2 / 24.5
       margins (ea04bca)
=====  ========================================  =========  =========  ======  ==================

2 Run r11a
==========

The partition's outline was fixed to release 1.2's (102.816 um by 103.140
um), and the folded RTL started at 52.1% utilization. Both levels passed
the sign-off command's full runs at 909 ps but for three items. The
partition read +35.3 ps setup and +6.2 ps hold, 24.8 mW, and 35.204 GB/s
of read throughput (32 bytes a cycle at 909 ps), with IR drop, clocks,
mutants and coverage passed. The top read +51.4 ps setup and +12.7 ps hold
with 152.6 mW. The three items were the missing rows of ``runs/signoff.csv``
(record, and through it the top's levels check) and the constrained check
of the top:

.. code-block:: text

   FAIL  constrained  25 of 26 items passed, 1323 s
           fail crossings/func: clk to ref_clk: no bound on the paths to
           u_reset.u_ref_rst_sync.sync_stage1$_DFF_P_/SI, u_tick.ref_toggle$_DFF_P_/SI

The functional mode had cut the core and bus clocks to the reference clock,
so the scan links into the reference domain lost their bound. They are now
bounded by one core period with ``-ignore_clock_latency``, with hold cut, as
the other crossings are (commit b2b0ee6).

3 Run r11b
==========

The decoder and walker changes went in. Flat timing then failed by 88.8 ps
on a path that the new bound caught:

.. code-block:: text

   Startpoint: scan_in[50] (input port clocked by clk)
   Endpoint: u_reset.u_ref_rst_sync.sync_stage1$_DFF_P_ (clocked by ref_clk)
     400.00  814.46 v input external delay
     ... five hold buffers ...
             982.36   data arrival time
   909.00  max_delay, -15.44 library setup time
     -88.80   slack (VIOLATED)

The stitch had started chain 50 on the reference domain's reset
synchronizer, so the chain's scan input, timed on ``clk`` with the
functional mode's 400 ps, crossed into ``ref_clk``, and shift hold had added
five buffers. The first core flop now heads any such chain. The skew check
also failed: the top's registers stood 29.4 ps from the partitions' mean,
because one four-register leaf (``clknet_leaf_45_clk``) had been raised in
all three rounds of the ECO stage and came out 30 ps late in flat timing. A
leaf is now raised once at most (commit 8580e62, run r11c).

4 Run r11d
==========

The counter changes moved the partition's worst path to the new flags
(``u_cnt_flop.g_count[18].value[0]`` to ``primed_steady[18]``, 21 levels,
+10.5 ps routed), while the old path into the event buffer gained about 180
ps. The routed partition read up to 25 ps worse than the repair's estimate
after the tree, so the partition's setup repair margins went from 10 to 25
ps after the tree and from 5 to 15 ps on routes. The top's registers came
24.5 ps from the partitions' mean at SS, and the pin spread measured 8.6 ps
at FF in the next run, so those skew budgets were derived again (the
specification, section 13.4). Run r12 is the result on the frozen RTL.

5 Not Checked
=============

Runs r11b to r11d were not judged by the sign-off command. Their layouts
were overwritten by the next run, and only the figures above were kept.
