.. ----------------------------------------------------------------------------
.. README.rst  Testbench and reference model of the release 1.2 ECO
.. ----------------------------------------------------------------------------

===========================================
Friarbird-SCRB Release 1.2 Testbench Change
===========================================

Since release 2.0 the two patches are folded into ``rtl/``, ``tb/`` and
``model/``, and the patches, the list of patched registers and the ECO's make
rules are no longer in the tree. Release 1.2 is rebuilt from its own commit,
04dc4ed, where they stand. This file stays as the record of the testbench
change that the folded testbench carries, and the ECO stage's layout scripts
(``flow/eco_*.tcl``, ``scripts/eco_patch.py``, ``scripts/def_splice.py``) stay
for a later functional ECO. The targets named below are those of commit
04dc4ed.

1 Design
========

Release 1.2 adds patrol pass completion (``PAT_DONE``, ``IRQ_STATUS[2]``,
``IRQ_ENABLE[2]`` and revision 2 of ``ID``) to the frozen release 1.1. The
change to the testbench and reference model is held in ``bench.patch``, which
``make eco-src`` applies after ``rtl.patch`` to a copy of ``rtl/``, ``tb/``
and ``model/`` in the build folder. The frozen files are not changed.

The patch makes the following changes.

=========================  ===================================================
File                       Change
=========================  ===================================================
``model/scrb_ref_pkg.sv``  ``id_value``, ``pass_ends``, ``walker_next`` and
                           the class ``pass_model``, which steps
                           ``PAT_DONE``, ``IRQ_STATUS``, ``IRQ_ENABLE`` and
                           the core's interrupt register one core cycle at a
                           time
``tb/scrb_tb.sv``          Expected ``ID`` from the model, ``IRQ_ENABLE``
                           bits [2:0], ``PAT_DONE`` in the register checks of
                           ``axi``, a monitor of the model, and the runs
                           ``pass_done`` and ``pass_resets``
=========================  ===================================================

2 Model and Monitor
===================

The model sets bit N of ``PAT_DONE`` two cycles after the cycle in which walker
N takes an offer at or above its end address (Friarbird-SCRB Interface,
section 4.8). ``IRQ_STATUS[2]`` is the OR of the bits, and the core's interrupt
register takes the OR of the enabled status bits one cycle later
(Friarbird-SCRB Scrub Engine Datasheet, section 6.3).

A write of 1 "in the cycle in which the bit sets" is taken as a write
performed in the cycle before the bit reads 1, so that the write and the set
act at the same clock edge. The model then leaves the bit set, and a write one
cycle later clears it.

The monitor sees the walkers' offers where the controller takes them, on
``pat_*``, and checks their order against the model's walker step. It steps
the model in every core cycle and compares ``irq`` with the model in every
cycle while a run holds the log contents known. Reads of ``PAT_DONE``,
``IRQ_STATUS`` and ``IRQ_ENABLE`` are compared with the model's value in the
cycle in which the register file performs them. The new runs hold
``pat_ready`` high, so that the take cycle of every offer is known, except in
the case that needs an offer waiting at the walker, which ends no pass.

The three latencies below are not specified. They were measured on the
patched RTL in Verilator with the design's internal signals in view, and the
bench uses them as constants.

=======================================  ======  ==============================
Latency                                  Cycles  Use
=======================================  ======  ==============================
Taken offer to ``pat_valid``             1       Take cycle of an offer seen on
                                                 ``pat_*``, buffer empty
Bus clock edge to register access        13      Cycle of a timed write or read
                                                 of a top register, counted
                                                 from the edge before the
                                                 master's start
Core interrupt register to ``irq``       0       ``irq`` takes the new level at
                                                 a rising edge of
                                                 ``axi_clk_out`` shared with
                                                 ``clk``
=======================================  ======  ==============================

3 Runs
======

The sign-off command takes at most twelve runs, so each new run follows an
existing one in its ``+test`` list, as listed in ``designs/scrb_top_eco.json``.

The new cases are listed below with the run that holds them.

=======================  =====================================================
Run                      Case
=======================  =====================================================
``pass_done``            Pass ends at interval 37 on one line, 9 on five
                         lines, and 0 and 1 on one and three lines
``pass_done``            End address below the start address
``pass_done``            Write of 1 one cycle before, in and one cycle after
                         the cycle of the set
``pass_done``            Disable mid-pass, with the bit clear and with it set
``pass_done``            Disable with the pass-ending offer waiting at the
                         walker
``pass_done``            Disable in the cycle of the pass-ending offer and
                         one cycle either side
``pass_done``            New range with and without the sequence of the
                         Friarbird-SCRB Interface, section 4.8
``pass_done``            Writes of 0 to ``PAT_DONE`` and of 1 to
                         ``IRQ_STATUS[2]``
``pass_done``            ``irq`` from each ``IRQ_ENABLE`` bit alone, and
                         ``IRQ_STATUS[2]`` as a level
``pass_done``            ``ID`` revision 2
``pass_resets``          Core reset alone under traffic, with ``SLVERR`` for
                         ``PAT_DONE`` and ``IRQ_ENABLE`` in the reset and an
                         access in the first cycle after it
``pass_resets``          Bus reset alone under traffic, with a pass end in
                         the reset and an access in the first cycle after it
``axi``                  ``PAT_DONE`` reset value, writes of ones while clear
                         and partial strobes, ``IRQ_ENABLE`` bits [2:0], and
                         ``0x002C`` removed from the unmapped addresses
=======================  =====================================================

``pass_done`` runs after ``errlog`` (``+test=errlog,pass_done``) and
``pass_resets`` after ``gaps`` (``+test=gaps,pass_resets``).

The interrupt with each enable bit alone is checked with a pass end pending
and the log empty, then with one log entry, then after a log overflow. The
exact timing of the set is checked in every cycle by the ``irq`` comparison
and at each timed read. The writes of 1 around the set are placed from the
offers seen on ``pat_*``, and the run needs each of the three cases to occur
at least once.

At intervals 0 and 1 with ``pat_ready`` held high, the partition took an offer
in every second cycle, because ``walk_ready`` does not count the pop of the
same cycle. The runs therefore compare the pass ends with the offers taken and
not with the cycles elapsed.

4 Bad Inputs
============

``+pass_done_bad=N`` makes the bench or the model expect behaviour that the
specification does not give. Each mode was run once on the patched RTL in the
four-state simulator, with the simulator command of the project's checks
(Friarbird-SCRB Tool-Specific Files, section 2) and the plusargs below, and in
Verilator with the sign-off command's build of the bench. Every run ended in
``BENCH FAIL``.

.. code-block:: text

   +test=pass_done +pass_done_bad=N       N = 1, 2, 3, 5, 6, 7
   +test=pass_resets +pass_done_bad=4

The modes and their first misses are listed below. Both simulators gave the
same misses and the same error counts.

====  ======================================  =================================
N     Wrong expectation                       First miss, errors
====  ======================================  =================================
1     Bit set one cycle after the take        ``irq 0, model 1 (PAT_DONE 0x08,
                                              IRQ_ENABLE 4)``, 33
2     ``ID`` revision 1                       ``ID (0x0000) reads 0x5c2b0002,
                                              expected 0x5c2b0001``, 1
3     A write of 1 wins over a set in the     ``irq 1, model 0 (PAT_DONE 0x00,
      same cycle                              IRQ_ENABLE 4)``, 23
4     A core reset keeps ``PAT_DONE`` and     ``irq 0, model 1 (PAT_DONE 0x09,
      ``IRQ_ENABLE``                          IRQ_ENABLE 7)``, 783
5     A withdrawn offer ends a pass, and a    ``sc1 withdrawn offer: 2 offers
      disable in the cycle of the take        taken, 0 pass ends``, 3
      does not
6     ``IRQ_ENABLE[2]`` ignored               ``irq 1, model 0 (PAT_DONE 0x08,
                                              IRQ_ENABLE 0)``, 6,678
7     A pass ends only at the end address     ``irq 1, model 0 (PAT_DONE 0x00,
                                              IRQ_ENABLE 4)``, 3,577
====  ======================================  =================================

In mode 3 the read after the clear in the cycle of the set also missed
(``reads 0x00000006, model 0x00000002``), and the check of the model against
the specification reported ``model clears PAT_DONE bit 2 with a write in the
cycle of its set``.

5 Results
=========

The patched sources were checked with ``make eco-src`` and the sign-off
command's lock, design, bench and coverage checks, then its mutant check, on
the twelve runs of ``designs/scrb_top_eco.json``. The verdicts are given
below.

================  ==========================================================
Check             Result
================  ==========================================================
bench             PASS, 16 of 16 items, every run ``BENCH PASS``
coverage          PASS, lines 99.444 % (1,073 of 1,079), branches 98.568 %
                  (413 of 419), no miss in the new logic
mutants, all      PASS, 29 of 30 caught (96.667 %, bar 85 %), 2 proved
                  equivalent
mutants, control  PASS, 18 of 20 caught (90 %, bar 70 %), 1 set aside
================  ==========================================================

The survivors are mutants 1, 92 and 101 of the top's draw, which are those of
release 1.1 (Friarbird-SCRB Testbench, section 8). The draw held no mutant in
the new logic.

The new logic was therefore changed by hand in ten copies of the patched RTL,
and each copy was run in Verilator with the lines ``errlog,pass_done``,
``gaps,pass_resets`` and ``axi``. Every change made at least one of them fail,
as listed below.

=========================================  ===================================
Change                                     Failing runs
=========================================  ===================================
Pass end on every taken offer              ``errlog,pass_done``
``PAT_DONE`` never cleared by a write      ``errlog,pass_done``,
                                           ``gaps,pass_resets``
Clear wins over a set in the same cycle    ``errlog,pass_done``
``IRQ_ENABLE[2]`` held at 0                all three
``IRQ_ENABLE[2]`` without reset            ``gaps,pass_resets``
``IRQ_STATUS[2]`` held at 0                ``errlog,pass_done``,
                                           ``gaps,pass_resets``
Read of ``PAT_DONE`` bit 3 held at 0       ``errlog,pass_done``,
                                           ``gaps,pass_resets``
Pass-end flop bypassed, set a cycle early  ``errlog,pass_done``
End compare ``>`` instead of ``>=``        all three
``PAT_DONE`` without reset                 ``gaps,pass_resets``
=========================================  ===================================

The two merged runs took the following lengths in Verilator.

=============================  =======  ======
Run                            Cycles   Time
=============================  =======  ======
``errlog,pass_done``           16,135   0.9 s
``gaps,pass_resets``           9,636    0.7 s
=============================  =======  ======

Alone, ``pass_done`` takes 9,765 cycles and ``pass_resets`` 3,884. The twelve
runs together took 19.1 s of Verilator time in the bench check.

All twelve runs also ended in ``BENCH PASS`` in the four-state simulator.

6 Known Misses
==============

The latencies of section 2 were measured on the RTL only. The new runs were
not repeated on a netlist, so the latencies and the ``irq`` comparison are
unchecked there. The exact cycle of a set is checked only while
``pat_ready`` is held high. Under random ``pat_ready`` the older runs
check the walker order and not ``PAT_DONE``.

``make pass-done-bad`` runs the seven bad-input modes of section 4 in the
four-state simulator and fails unless every one ends in ``BENCH FAIL``.
