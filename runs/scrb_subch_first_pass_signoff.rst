.. ----------------------------------------------------------------------------
.. scrb_subch_first_pass_signoff.rst  First sign-off runs of the partition
.. ----------------------------------------------------------------------------

=============================================
Partition: First Routed Sign-Off Runs
=============================================

1 Runs
======

The partition was taken from detailed placement through the clock tree,
global and detailed routing, fill and the GDS merge (stages 12 to 16), and
``signoff run signoff/scrb_subch.toml -j 4`` was run on the result. Each
stage takes under ten seconds, and the whole chain from detailed placement to
GDS under a minute. A sign-off run takes 15 to 20 minutes.

The following table gives the verdict of each run and the checks that failed.

=====  =========================  ==================================================
Run    Verdict                    Failed checks
=====  =========================  ==================================================
1      FAIL, 22 passed            clocks, power, ir, coverage, gatesim, mutants,
                                  record
2      FAIL, 25 passed            ir, coverage, mutants, record
3      FAIL, 27 passed            ir, record
4      FAIL, 28 passed            record
=====  =========================  ==================================================

2 Clock slew at the SRAMs (run 1)
=================================

::

    FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 87.648 ps (at most 60),
          u_mgmt.u_cnt_row.held_valid[1]$_SDFF_PP0_/CLK; 36 of 5240 pins over

The SRAM clock pins were taken off the net before the tree and then joined to
the register leaf whose buffer stood nearest. Each such leaf kept its 12 to 16
flops and took the SRAM pin and the wire out to it as well, so the 36 pins on
those three leaves had slow edges. Hold into the 64x256 SRAM also read 20 ps
short on extracted wires for the same reason. Each SRAM now gets a clock
buffer of its own at its pin, fed from the net that feeds the nearest leaf
buffer. The check passed in run 2 with a worst clock slew of 32 ps at TT.

3 Scan output in functional mode (run 1)
========================================

::

    ERROR power        the workload test=workload fails on the final netlist:
          BENCH FAIL, after: ERROR 72.5 ns: scan_out not tied low

The RTL ties ``scan_out`` low, and stitching put the last flop of each chain
in place of the tie, so the ports toggled in functional mode. Stitching now
drives each scan output through an AND gate with ``scan_en``, which holds it
low whenever ``scan_en`` is low. The partition views are written without the
``scan_en`` case analysis, so that the top still sees an arc to each scan
output. Power passed in run 2 at 22.1 mW.

4 Static IR drop (runs 2 and 3)
===============================

::

    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.6116 % (at most 1), 25.3 mV at
          u_mgmt.u_cnt_bank.g_bank_ram.u_ram.u_ram (98.929, 42.144)

Away from the SRAMs the standard cells drop at most 0.5%. The worst point is
the 64x21 SRAM, which is 5.5 um wide. The core M5 straps, one of each supply
every 5.4 um, cross it once, and that strap reaches M6 through a few single
cuts. In run 3 the counter SRAMs got M5 straps of their own at a pitch of
1.08 um, which left VDD at 1.24% and VSS at 2.43%. The new straps ended at
the extent of the SRAM's supply pins, short of the M6 VSS straps above and
below, so VSS had five cuts up to M6 against VDD's ten.

For run 4 the two counter SRAMs got a macro grid of their own with M5 straps
at a pitch of 0.54 um, and each of these straps is drawn again over the whole
macro, so that it meets every M6 strap that crosses it. The cuts from M5 up
to M6 over the 64x21 SRAM went from 10 to 35 on VDD and from 5 to 20 on VSS.
Vias are placed only where two straps cross in full, because a strap that
ends inside an M6 strap left a notch beside the via (four ``Rect Only``
markers on a trial). The same straps over the 64x256 SRAM blocked the
signals that cross it on M5 and left 72 router markers, so that SRAM keeps
the core straps alone. A run of power and ir alone on the trial gave::

    PASS  ir           2 of 2 items passed
    figures: ir_drop_pct=0.747

Setup slack fell from +48 ps to +24 ps at sign-off, because M5 over the two
counter SRAMs now carries supply only.

5 Checks outside the layout
===========================

Coverage, gatesim and mutants failed in runs 1 and 2 and passed in run 3 on
the same testbench. In run 1 Verilator stopped on its own generated code
(``__Vtrigprevexpr`` not declared) in the coverage and final-netlist builds.
The check ``record`` wants a row for the partition in the project's run
table, which is written by a run with ``--record`` and was not made here.

6 Figures
=========

The following table gives the layout figures of runs 3 and 4, with the
router's own timing of run 4.

=====================================  ==============  ==============  ==============
Figure                                 Run 3           Run 4           Run 4, router
=====================================  ==============  ==============  ==============
Setup slack at SS (ps)                 +48.1           +24.1           +16.2
Hold slack, worst corner (ps)          +6.0            +6.3            +6.7
Placed cells                           24,605          24,606          24,606
Utilization                            56.9%           56.9%           --
Clock latency at SS (ps)               190             189             196 to 215
Clock skew (ps)                        20.9            19.5            19.5
Port register skew (ps)                9.6             10.0            --
Clock slew at TT (ps)                  32.3            31.9            --
Global route overflow (tracks)         0               1               1
Router violations                      0               0               0
DRC violations                         0               0               --
LVS                                    pass            pass            --
IR drop, worst rail                    2.43%           0.75%           --
Power (mW)                             22.3            22.3            --
=====================================  ==============  ==============  ==============

The one track of global route overflow in run 4 is counted against the
capacity less the 25% layer adjustment, and detailed routing closed clean.
Run 4 leaves only ``record`` open.

7 Recorded run (run 5)
======================

Run 5 is ``signoff run signoff/scrb_subch.toml -j 8 --record`` on the
databases of run 4, from commit ed10a47. It wrote the partition's rows of
``runs/signoff.csv`` and ended::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS scrb_subch: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The partition is signed off at this commit. Its figures are those of run 4.
