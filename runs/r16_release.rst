.. ----------------------------------------------------------------------------
.. r16_release.rst  Release 2.1 runs on a clean clone
.. ----------------------------------------------------------------------------

====================================================
Run r16: Release 2.1, Power Recovery and Spare Cells
====================================================

1 Run
=====

Run r16 is the release run of release 2.1, commit 488f7b9. A clean clone of
that commit, with an empty home folder and an empty build folder, built
both levels and ran ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release``,
so that each of the four configurations ran with the release bars inside
``make signoff``, followed by the own checks, their bad inputs, the
lockstep comparison and the induction proofs. The lock was compared in
every sign-off run, and the ``record`` check compared every main figure with
run r15's ``runs/signoff.csv``. ``make handoff``, ``make lef-check``, ``make
lef-check-bad`` and ``make handoff-bad`` read the same databases. CI
(``make ci``) passed on a clean clone of the same commit in 1,177 s, while
the release run was going on beside it.

2 Verdicts
==========

Synthesis and the layout of both levels took 5.2 minutes from the empty
build folder. Each configuration then gave SIGNOFF PASS with the release
bars, with the lock compared (3 of 3 files) and the record check passed
against run r15's figures.

=====================  =====================================================================  =========
Configuration          Verdict line                                                           Minutes
=====================  =====================================================================  =========
scrb_subch_1100        SIGNOFF PASS scrb_subch_1100: 29 passed; not applicable: frozen,       16.5
                       antenna, rebuilt, levels, faults
scrb_top_1100          SIGNOFF PASS scrb_top_1100: 30 passed; not applicable: frozen,         32.0
                       antenna, rebuilt, faults
scrb_subch             SIGNOFF PASS scrb_subch: 29 passed; not applicable: frozen,            13.7
                       antenna, rebuilt, levels, faults
scrb_top               SIGNOFF PASS scrb_top: 30 passed; not applicable: frozen, antenna,     29.0
                       rebuilt, faults
=====================  =====================================================================  =========

The figures equal run r15's: 19.169 mW and 118.98 mW at 909 ps, setup
+25.1 ps and +4.1 ps, hold +7.0 ps and +7.5 ps. At a release the sign-off
command does not count the extra bench, so the top's mutant check left
survivors 1, 92 and 98 within its bars, as at release 2.0, and the
partition's 99 and 107.

``make signoff`` exited 0 after 6,622 s (110.4 minutes), and its log holds
no ``MISS`` line. The own checks printed the figures of run r15, each
check's bad input failed, and the lockstep comparison and the induction
proofs passed.

.. code-block:: text

   checks-flat: PASS at SS TT FF
   checks-skew: PASS at SS TT FF
   checks-slvt: PASS
   checks-rules: PASS at scrb_subch scrb_top
   checks-fourstate: PASS on RTL and netlist
   checks-scan: PASS at scrb_subch scrb_top
   check-spares: PASS at scrb_subch scrb_top
   checks-bad: PASS, every check failed on its bad input
   ok    lockstep: 16 runs, 633,345 cycles compared at 95 output ports (4,085 bits), one-cycle delay on irq caught, 36 s
   ok    induct cnt_sram row: proved by induction at depth 8, 400 s
   ok    induct cnt_track bank: proved by induction at depth 8, 2 s
   ok    induct cnt_track row: proved by induction at depth 8, 4 s
   ok    induct gate wide: proved by induction at depth 4, 1 s

The other five proofs passed as well, and each of the ten bad copies of
``make retime-induct-bad`` failed from reset.

3 Layouts
=========

Both final DEFs are byte for byte those of run r15's working build, so
every figure of run r15 stands for the release. The streamed GDS files have
the same size and differ only in their time stamps.

==========================  ================================
File                        MD5
==========================  ================================
``scrb_subch/final.def``    10e27438f1c6805a07a7e2f04fb05a61
``scrb_top/final.def``      b6ada981899f158f102f817119de1d15
``scrb_subch/final.gds``    fc1324a5d4efcd0597df7d60b38618d1
``scrb_top/final.gds``      e6279f6e0637be97024543b216095732
==========================  ================================

4 Hand-Off
==========

.. code-block:: text

   handoff-check: PASS in func capture shift at SS TT FF
   ok    pins: build/scrb_subch/views/scrb_subch.lef equals views/release_1.2/scrb_subch.pins, 1245 pins and the outline
   ok    pins: build/handoff/scrb_top/scrb_top.lef equals views/release_1.2/scrb_top.pins, 6637 pins and the outline
   lef-check-bad: the moved clock pin fails, as it must
   handoff-bad: PASS, the read-back failed on its bad input

The hand-off took 89 s in the release script, after the sign-off runs. Its folder holds the views of both levels at SS,
TT and FF, the chain order and ``scrb_subch_spares.tsv`` and
``scrb_top_spares.tsv`` with every spare cell.
