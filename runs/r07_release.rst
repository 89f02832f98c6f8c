.. ----------------------------------------------------------------------------
.. r07_release.rst  Release 1.0 sign-off and hand-off views
.. ----------------------------------------------------------------------------

=========================
Run r07: Release 1.0
=========================

1 Run
=====

Release 1.0 is commit 286a80d. A fresh clone of it, with an empty build
folder and an empty home folder, ran ``make signoff SIGNOFF_JOBS=8``, which
synthesized and laid out both levels to GDS, ran the sign-off command on the
partition and then on the top, and then ``make -k checks``. In the same clone
``signoff run signoff/scrb_subch.toml --release -j 8`` and then
``signoff run signoff/scrb_top.toml --release -j 8`` were run, and then
``make handoff``. The layouts are those of run r06: the final DEFs of both
levels equal those of the working build byte for byte.

The commit after the release changes documents only: the integration notes
after a reading against the interface specification alone, which found the
gaps now listed in their section 15, the README and the run records. The
continuous integration script ran on a clean clone of 286a80d with an empty
home folder while ``make signoff`` shared the machine, and passed in 20.8
minutes.

2 Sign-off
==========

``make signoff`` took 36.6 minutes. The final DEFs equal those of run r06 byte
for byte (partition 7bfe0b89, top 8eb7af03). Both sign-off runs compared
their figures with ``runs/signoff.csv`` and ended::

    SIGNOFF PASS scrb_subch: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS scrb_top: 29 passed; not applicable: lock, frozen, antenna,
    rebuilt, faults

The lock check does not apply in a clone that stands alone. The figures are
those of run r06: partition setup +25.4 ps and hold +6.2 ps, top setup +64.1
ps and hold +12.4 ps, top drop 0.59% (VDD) and 0.47% (VSS), partition drop
0.70% and 0.75%, 137.3 mW on the workload, outline goals met.

3 Release sign-off
==================

``signoff run NAME.toml --release -j 8`` applies the release bars, under
which nothing may be open. It took 11.9 minutes for the partition and 21.5
for the top, and ended::

    SIGNOFF PASS scrb_subch: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults
    SIGNOFF PASS scrb_top: 29 passed; not applicable: lock, frozen, antenna,
    rebuilt, faults

4 Own checks
============

``make -k checks`` printed only ``ok`` lines::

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

5 Hand-off views
================

``make handoff`` wrote the views of both levels into ``build/handoff/`` and
read the top's back in a fresh session a corner. The listing of the top is
given below (``build/handoff/scrb_top/MANIFEST.txt``, sizes in bytes).

=================================  ============
File                               Bytes
=================================  ============
``rules.tcl``                             4,095
``scrb_top.def``                     93,871,502
``scrb_top.gds``                    126,876,668
``scrb_top.lef``                      1,187,283
``scrb_top.odb``                    223,569,394
``scrb_top.v``                       29,828,021
``scrb_top_FF.lib``                  16,817,978
``scrb_top_FF.spef``                 20,870,582
``scrb_top_SS.lib``                  17,457,760
``scrb_top_SS.spef``                 20,870,533
``scrb_top_TT.lib``                  16,897,231
``scrb_top_TT.spef``                 20,870,580
``scrb_top_func.sdc``                     5,917
``scrb_top_rules.rpt``                   14,813
``scrb_top_shift.sdc``                    3,671
``south_order.txt``                      13,805
=================================  ============

The read-back compared the LEF and the Liberty at each corner with the
design and with flat timing of both netlists on the hand-off parasitics:

::

    ok  handoff SS sides: north 233, south 6402, as in the DEF
    ok  handoff SS ports: DEF 6637 (6635 signal), LEF 6637 (6635 signal), Liberty 6635 signal
    ok  handoff SS setup: model 478.0 ps (mc2_snp_addr[22]), flat 476.5 ps (mc2_snp_addr[22]); port by port the model is +0.9 to +1.7 ps off flat
    ok  handoff SS hold: model -295.7 ps (scan_in[40]), flat -293.6 ps (scan_in[40]); port by port the model is -2.1 to -1.1 ps off flat
    ok  handoff SS: scrb_top read back, ports, sides and port timing agree with the design
    ok  handoff TT sides: north 233, south 6402, as in the DEF
    ok  handoff TT ports: DEF 6637 (6635 signal), LEF 6637 (6635 signal), Liberty 6635 signal
    ok  handoff TT setup: model 537.2 ps (mc2_snp_addr[22]), flat 535.6 ps (mc2_snp_addr[22]); port by port the model is +1.0 to +1.8 ps off flat
    ok  handoff TT hold: model -231.3 ps (scan_in[40]), flat -229.0 ps (scan_in[40]); port by port the model is -2.3 to -1.3 ps off flat
    ok  handoff TT: scrb_top read back, ports, sides and port timing agree with the design
    ok  handoff FF sides: north 233, south 6402, as in the DEF
    ok  handoff FF ports: DEF 6637 (6635 signal), LEF 6637 (6635 signal), Liberty 6635 signal
    ok  handoff FF setup: model 569.3 ps (mc2_snp_addr[22]), flat 567.9 ps (mc2_snp_addr[22]); port by port the model is +0.9 to +1.6 ps off flat
    ok  handoff FF hold: model -194.4 ps (scan_in[40]), flat -192.3 ps (scan_in[40]); port by port the model is -2.1 to -1.2 ps off flat
    ok  handoff FF: scrb_top read back, ports, sides and port timing agree with the design

The rules report of each level, as ``make handoff`` wrote it, ended with the
lines below.

The first four lines are the partition's and the last four the top's
::

    ok  clock trunks: 132 clock trunk nets, 2006.10 um, 98.7% on M5/M6, the rest pin access
    ok  padding: all 10160 cells with 5 or more signal pins keep 1 site each side
    ok  reserved tracks: no cell or port pin shape on 403 reserved tracks, one in 4 of M6
    ok  reserved tracks: no routing on 403 reserved tracks, one in 4 of M6 (3519 wire shapes on M6)
    ok  clock trunks: 153 clock trunk nets, 3385.15 um, 98.8% on M6/M7, the rest pin access
    ok  padding: all 5588 cells with 5 or more signal pins keep 1 site each side
    ok  reserved tracks: no cell or port pin shape on 2638 reserved tracks, one in 4 of M7
    ok  reserved tracks: no routing on 2638 reserved tracks, one in 4 of M7 (6235 wire shapes on M7)

6 Not checked
=============

The sign-off command's drc deck samples its own windows of each level. The
read-back compares the model's input arcs only, and the AXI ports and
resets are left out of it, because the model relates the AXI ports to
``clk``. The items that the integration notes list as open (section 15) are
open in the release.
