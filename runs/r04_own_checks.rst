.. ----------------------------------------------------------------------------
.. r04_own_checks.rst  Own checks on the first routed hierarchy
.. ----------------------------------------------------------------------------

======================================
Run r04: Own Checks
======================================

1 Results
=========

``make checks`` and ``make checks-bad`` were run on the routed databases of
run r04 (final netlists and SPEF of both levels, the partitions read by
``read_spef -path``). Each check printed the lines below.

::

    ok    flat SS: setup WNS 16.2 ps TNS 0.0 ps, hold WNS 13.7 ps TNS 0.0 ps
    ok    flat TT: setup WNS 249.1 ps TNS 0.0 ps, hold WNS 11.6 ps TNS 0.0 ps
    ok    flat FF: setup WNS 333.8 ps TNS 0.0 ps, hold WNS 6.7 ps TNS 0.0 ps
    ok    skew SS: 93.7 ps (limit 100), top to partition 93.7 ps,
          split 49.3 / 14.9 / 23.8 ps
    ok    skew TT: 68.1 ps (limit 100), split 36.9 / 10.2 / 18.1 ps
    ok    skew FF: 54.5 ps (limit 100), split 32.7 / 6.5 / 15.7 ps
    ok    slvt: 1.1% of 162836 cells over all levels, limit 28% at every level
    ok    clock trunks: 132 clock trunk nets, 2007.63 um, 98.7% on M5/M6
    ok    padding: all 10156 cells with 5 or more signal pins keep 1 site
    ok    reserved tracks: no routing on 403 reserved tracks, one in 4 of M6
    MISS  clock trunks: 5 segments over 2.0 um off M6/M7 (nets
          clknet_leaf_2_clk to clknet_leaf_6_clk)
    ok    padding: all 5589 cells with 5 or more signal pins keep 1 site
    ok    reserved tracks: no routing on 2638 reserved tracks, one in 4 of M7
    ok    fourstate rtl: 53 control outputs known for 400 cycles after reset
    ok    fourstate netlist: 53 control outputs known for 400 cycles
    ok    scan scrb_subch (final.v): 8 chains shift 96 bits each
    ok    scan scrb_top (final.v): 52 chains shift 96 bits each

The first block of padding and track lines is the partition's rules report,
the second the top's. ``checks-bad`` saw every check fail on its own bad
input under ``tests/cases``.

2 Misses
========

The top's rules report finds five clock nets that feed partition clock pins
running over 2 um on M3 and M4. The report counts a net that feeds a
partition clock pin as trunk, because the partition's tree starts below it,
while the router's trunk restriction left these nets out. The nets stay on
the pending list until the restriction includes them.

The skew of 93.7 ps at SS meets the 100 ps limit. Its split misses two of the
plan's shares: 49.3 ps inside a partition against 40 ps, and 23.8 ps between
the top's registers and the partitions' mean against 20 ps. The split is a
planning budget and the total is the target, so the check passes, and the
shares are listed as pending.
