.. ----------------------------------------------------------------------------
.. r19_release.rst  Release runs of release 2.2 on a clean clone
.. ----------------------------------------------------------------------------

====================================================
Run r19: Release Runs of Release 2.2, First Attempts
====================================================

1 Run
=====

Run r19 holds the first release runs of release 2.2, each on a clean clone
with an empty home folder and an empty build folder, running ``make signoff
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release``. Release 2.2 is not released by
them: the record check of the 909 ps configurations failed on a figure that
``runs/signoff.csv`` did not hold, and the release run must be made again
on a commit whose record holds it.

2 First Attempt, Commit 8dc325f
===============================

The clone stood outside the project's folder, so no lock was beside it, and
``make signoff`` did not yet make the patched sources and their synthesis,
which the working build had from earlier targets. The partition's 909 ps
run failed ``design``, ``bench``, ``equiv``, ``rtl`` and every check that
runs the bench:

.. code-block:: text

   error run: files.synth: there is no file build/eco/scrb_subch/synth.v
   error run: the design's bench: there is no file build/eco/src/rtl/common/scrb_clock_div.sv

The run was stopped. Commit c2d6544 makes ``make signoff`` depend on the
patched sources and their synthesis (``eco-synth``), and the next clone
stood beside the lock.

3 Second Attempt, Commit c2d6544
================================

Synthesis, release 2.1's layouts of both levels and both ECOs were built
from the empty build folder. Release 2.1's final DEFs equal run r15's byte
for byte (``10e27438``, ``b6ada981``), and the ECO'd DEFs equal those of run
r17's working build (``013c4123``, ``7709d3ac``). The partition's 909 ps configuration then gave:

.. code-block:: text

   SIGNOFF FAIL scrb_subch_1100_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   FAIL  record       16 of 17 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): read_throughput_gbps

Every other check passed with the release bars, the lock (2 of 2 files),
``frozen`` (14 of 14), the bench, coverage, gate-level runs, mutants
(survivors 99 and 107, release 2.1's logic) and the goals among them. The
goal figure ``read_throughput_gbps`` comes from the goals check, which the
recorded runs of run r17 did not include, because they ran groups of checks
with ``--only``. The same holds for the top's 909 ps configuration, whose
limits carry the same goal.

The top's 909 ps configuration then gave the verdict below. ``levels``
failed only because the partition's run of the same clock said FAIL, and
``record`` on the same missing figure. Every other check passed with the
release bars, the mutant check with survivors 1 and 92 (release 2.1's
logic), as at release 2.1, where the extra bench is not counted.

.. code-block:: text

   SIGNOFF FAIL scrb_top_1100_eco (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults
   FAIL  levels       0 of 1 items passed, 0 s
           fail scrb_subch: build/signoff/scrb_subch_1100_eco/report.json says FAIL

The figures of both runs equal run r17's record: setup +25.2 and +7.2 ps,
hold +7.0 and +7.4 ps, power 19.175 and 119.01 mW, and
``read_throughput_gbps`` 35.2035 at both levels. ``make eco-handoff`` ran in
the same clone beside the sign-off runs and passed (``handoff-check: PASS in
func capture shift at SS TT FF``, the bad case failing, both abstracts equal
to release 1.2's, 36 and 51 spares listed as used). The 1.0 GHz
configurations and the own checks had not finished when the session
stopped, and their results are not recorded.

4 Record Completed
==================

In the working build, ``signoff run NAME.toml --only
design,bench,size,placement,frozen,slack,power,goals --record`` ran on both
909 ps configurations and wrote the missing figure, and nothing else in
``runs/signoff.csv`` moved:

.. code-block:: text

   scrb_subch_1100_eco,read_throughput_gbps,35.2035
   scrb_top_1100_eco,read_throughput_gbps,35.2035

Both runs passed every check that they ran, the goals check 7 of 7.

5 Not Run
=========

The release runs of all four configurations on a commit with the completed
record, with the own checks and the hand-off of that release run.
