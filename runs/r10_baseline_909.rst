.. ----------------------------------------------------------------------------
.. r10_baseline_909.rst  Release 1.2's RTL laid out at 909 ps
.. ----------------------------------------------------------------------------

=========================================================
Run r10: Baseline of the 1.1 GHz Grade, Release 1.2's RTL
=========================================================

1 Run
=====

Run r10 synthesized and laid out release 1.2's folded RTL (commit 73d53fa)
at 909 ps with the grade's constraints (commit 4130485, with the bus
domain's scan links into the reference domain cut as in commit 899e9be).
Scan flops, clock gates, 5% OCV, 30 ps of setup and 8 ps of hold
uncertainty were in throughout. Both levels went through the whole flow with
``make gds`` at eight threads, and ``make path-classes``, ``make
checks-flat`` and ``make checks-skew`` read the result. The partition's
outline still came from its utilization here (103.248 um wide, against
release 1.2's 102.816 um), so run r11 repeats the layout in the kept
outline.

2 Synthesis
===========

The same RTL was synthesized at 1000 ps and at 909 ps with the release's
script. The shorter period grew the partition by 0.7% in area and left the
top as it was.

============  ==========================  ==========================
Level         1000 ps                     909 ps
============  ==========================  ==========================
scrb_subch    18,444 cells, 4,795.3 um2   18,768 cells, 4,827.5 um2
scrb_top      10,425 cells, 1,660.1 um2   10,359 cells, 1,662.5 um2
============  ==========================  ==========================

Both have 5,240 and 3,443 registers. The partition's starting utilization
after the scan swap was 51.9% in its own outline and 52.1% in release 1.2's
(run r11), within the floorplan check's 53.0%.

3 Placed Timing
===============

Nothing failed between registers at placement. The first top run showed two
paths at -142.8 and -121.7 ps with no logic between them: scan links from
the bus domain's flops into the reference domain's toggle and reset
synchronizer. At 909 ps a core edge falls 1 ps before every 10 ns
reference edge, so the link into the reference domain had 1 ps. Those flops
take nothing else from the core or bus domains, and the scan input is
unused while ``scan_en`` is held low, so the functional mode now cuts
``clk`` and ``axi_clk`` to ``ref_clk`` (the constraints, functional mode).
The classes of the endpoints within 45 ps (5% of the period) of failing are
given below (``make path-classes``, ideal clocks, placement parasitics).

============  ==========  =========  =====  ==========================================
Level         Worst (ps)  Endpoints  Depth  Class
============  ==========  =========  =====  ==========================================
scrb_subch    +17.0       72         19     ``u_cnt_flop`` counters to ``u_evt_fifo``
scrb_subch    +18.9       1          18     ``u_cnt_flop`` counters to ``u_stats``
scrb_subch    +27.7       8          17     ``u_cnt_row`` read-modify-write
scrb_subch    +43.1       1          19     ``u_cnt_bank`` read-modify-write
scrb_top      +29.2       16         21     ``u_regfile`` tick divisor to ``u_tick``
============  ==========  =========  =====  ==========================================

The flat design with both placed levels read +17.0 ps at SS with ideal
clocks. In an earlier top placement of the same run the walker's
end-address compare into its next address led the top at +79.3 ps (22
levels), and after routing it was again the top's worst register path.

4 Routed Timing
===============

The routed databases were timed by the flow, by the sign-off command's
``slack`` and ``clocks`` checks of ``signoff/scrb_subch_1100.toml``, and
flat at three corners.

====================================  =================================
Figure                                Run r10
====================================  =================================
Partition setup at SS, sign-off       +12.1 ps (hold +4.8 ps)
Partition clocks check                pass, 15 of 15
Top setup at SS, the flow's timer     +24.9 ps (walker +29.2 ps)
Flat setup at SS                      +14.9 ps
Flat hold at FF                       +5.0 ps
Skew across the hierarchy at SS       97.2 ps (61.3 / 5.6 / 21.9)
====================================  =================================

The baseline therefore meets 909 ps within 5% of the period at both levels
and flat, before any RTL change, with thin margins in the counters, the
walker and the partition's clock tree. The architecture's estimate of misses
of 59 to 75 ps came from release 1.2's layouts at 1000 ps, whose repair had
no reason to go further. The RTL changes of the specification (section 13)
are still made, for margin on these paths.
