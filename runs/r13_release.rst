.. ----------------------------------------------------------------------------
.. r13_release.rst  Release 2.0: the 1.1 GHz grade from a clean clone
.. ----------------------------------------------------------------------------

=============================================
Run r13: Release 2.0, the 1.1 GHz Grade
=============================================

1 Run
=====

Run r13 built release 2.0 from a clean clone of the release commit,
1bcb890, with an empty home folder and an empty build folder. ``make
signoff SIGNOFF_JOBS=8`` synthesized and laid out both levels at 909 ps, ran
the sign-off command on the four configurations and then the project's own
checks, their bad inputs and the lockstep comparison. ``signoff run
NAME.toml --release -j 8`` followed on each configuration, partition before
top, and then ``make handoff``, ``make lef-check``, ``make lef-check-bad``
and ``make handoff-bad``. The runs went one after the other on the same
machine, from 20:55 to 00:26 UTC.

The layouts are the files of run r12. Both levels' final DEFs equal those of
the working build byte for byte, so the pictures and worst paths of run r12
stand for this release.

=========  ======================================  ======================================
Level      Final DEF (MD5)                         Final GDS (MD5)
=========  ======================================  ======================================
Partition  ``307f9396f4c67d7e979e52717f35c961``    ``05bc13bb855f72bf183586be366fb1fb``
Top        ``9001b7dbe24cec2d35ca5baefbc927cb``    ``75551fef7a82ce49f5c1aa7339fdb559``
=========  ======================================  ======================================

2 Release Runs
==============

The verdict lines and times of the release runs are given below.

==========================================================  ==============================================================  =========
Command                                                     Result                                                          Time
==========================================================  ==============================================================  =========
``make signoff SIGNOFF_JOBS=8``                             exit 0: both levels to GDS, the four configurations             109.2 min
                                                            SIGNOFF PASS, own checks ``ok``, every bad input failed,
                                                            lockstep ``ok``
``signoff run signoff/scrb_subch_1100.toml --release``      ``SIGNOFF PASS scrb_subch_1100: 29 passed; not applicable:      15.7 min
                                                            frozen, antenna, rebuilt, levels, faults``
``signoff run signoff/scrb_top_1100.toml --release``        ``SIGNOFF PASS scrb_top_1100: 30 passed; not applicable:        32.2 min
                                                            frozen, antenna, rebuilt, faults``
``signoff run signoff/scrb_subch.toml --release``           ``SIGNOFF PASS scrb_subch: 29 passed; not applicable: frozen,   15.5 min
                                                            antenna, rebuilt, levels, faults``
``signoff run signoff/scrb_top.toml --release``             ``SIGNOFF PASS scrb_top: 30 passed; not applicable: frozen,     35.9 min
                                                            antenna, rebuilt, faults``
``make handoff``                                            exit 0: ``handoff-check: PASS in func capture shift at SS TT    2.0 min
                                                            FF``
``make lef-check``                                          exit 0: both abstracts equal release 1.2's pin tables (1,245    under 1 s
                                                            and 6,637 pins) and outlines
``make lef-check-bad``, ``make handoff-bad``                exit 0: the moved clock pin and both widened models fail, as    6 s
                                                            they must
==========================================================  ==============================================================  =========

``runs/r13_release_checks.txt`` holds every check line of the four release
runs. The lock check ran in every sign-off run (3 of 3 items passed). In the
release runs ``record`` compared every figure with ``runs/signoff.csv``
(18 items at the partition, 19 at the top) and passed, so the release
repeats the recorded figures of run r12 exactly.

3 Figures
=========

The sign-off figures of the release runs are given below. Each equals run
r12's.

=============================  ================  ================  ====================  ====================
Figure                         scrb_subch_1100   scrb_top_1100     scrb_subch (1.0 GHz)  scrb_top (1.0 GHz)
=============================  ================  ================  ====================  ====================
Setup slack at SS              +32.2 ps          +36.1 ps          +70.2 ps              +127.1 ps
Hold slack                     +5.1 ps           +2.4 ps           +5.1 ps               +2.4 ps
Power on the workload          24.7 mW           152.1 mW          22.5 mW               138.6 mW
Read throughput                35.204 GB/s       35.204 GB/s       32 bytes a cycle      32 bytes a cycle
Cells at synthesis             18,631            12,109            18,631                12,109
Cell area (without SRAMs)      3,810.3 um2       3,266.2 um2       3,810.3 um2           3,266.2 um2
Timed endpoints                40,375            45,639            40,375                45,639
=============================  ================  ================  ====================  ====================

The own checks of ``make signoff`` gave the following lines, as in run
r12.

.. code-block:: text

   ok    flat SS: setup WNS 21.6 ps TNS 0.0 ps, hold WNS 18.2 ps TNS 0.0 ps
   ok    flat FF: setup WNS 263.0 ps TNS 0.0 ps, hold WNS 5.0 ps TNS 0.0 ps
   ok    skew SS: 86.4 ps (limit 100), top to partition 86.4 ps, split 46.8 / 4.0 / 20.1 ps (limits 65 / 15 / 30 with 5 ps spare)
   ok    skew FF: 56.0 ps (limit 100), top to partition 56.0 ps, split 28.5 / 8.6 / 16.6 ps (limits 65 / 15 / 30 with 5 ps spare)
   ok    slvt: 1.8% of 174795 cells over all levels, limit 28% at every level
   ok    scan scrb_top (final.v): 52 chains shift 96 bits each, lengths as traced
   ok    fourstate netlist: 53 control outputs known for 400 cycles after reset
   checks-bad: PASS, every check failed on its bad input
   ok    lockstep: 16 runs, 633,345 cycles compared at 95 output ports (4,085 bits), one-cycle delay on irq caught, 47 s

4 Mutants
=========

The sign-off command counts an extra bench in ``make signoff`` but not at a
release. In ``make signoff`` the top's mutant check, with the extra bench
``tests/extra/scrb_extra_tb.sv``, left survivor 92 alone. The release runs
of the top left survivors 1, 92 and 98, as run r12 did before the extra
bench, and passed the bars. The partition's runs left survivors 99 and 107
in both. Survivors 92, 99 and 107 change no port in any run (Friarbird-SCRB
Extra Testbench, section 5).

5 Counter Proofs
================

After the release commit, commit 55b32b2 added proofs by k-induction of the
two counter units whose equivalence proofs end undecided, as a stand-in
for them. ``make retime-induct`` at that commit gave the following lines,
in 12.3 minutes.

.. code-block:: text

   ok    induct cnt_flop: proved by induction at depth 8, 340 s
   ok    induct cnt_sram bank: proved by induction at depth 8, 53 s
   ok    induct cnt_sram row: proved by induction at depth 8, 343 s

The row counter is proved with 7 of its 8 index bits, because with all 8 the
induction step was not solved within 30 minutes. ``make
retime-induct-bad`` failed on all three bad copies, as it must. The flags'
row left the open list, and the SRAM counter's row narrows to the row
configuration at full width. These proofs read only the RTL, so they change
nothing that the release runs built or judged.

6 Unchecked
===========

The release ran with the open list of the release commit, which names both
counter proofs as undecided. The top's global route leaves 3 gcell edges
one track over (detailed routing and DRC clean), and the top's hold slack
of +2.4 ps is the thinnest figure. The skew check measures the functional
mode only. The SRAMs have a typical view only, so power and every figure
that rests on the SRAMs' timing are estimates.
