.. ----------------------------------------------------------------------------
.. README.rst  Testbench and reference model of the release 2.2 ECO
.. ----------------------------------------------------------------------------

===========================================
Friarbird-SCRB Release 2.2 Testbench Change
===========================================

1 Design
========

Release 2.2 carries revision 3 of the function: read-to-clear copies of the
eight partition statistics with a clear that keeps the increment of its
cycle, ``CTRL[1]`` (``PAT_HOLD``) at the top, partition ``STATUS[2]`` and
revision 3 of ``ID`` (Friarbird-SCRB Interface, sections 3.2, 3.4, 4.4 and
4.9). It also mends three rules that release 2.1 breaks. An increment that
reaches ``RD_THRESH`` sets its rank-device flag also in the cycle of an
``RD_FLAGS`` write that clears the flag, ``walk_ready`` and ``evt_ready``
are low in every cycle in which the partition is in reset, and the AXI
slave's ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low in
every cycle in which the slave is in reset (sections 2.3, 3.1, 4.4 and
4.6). The change to the testbench and reference model is held in
``bench.patch``. ``make eco-src`` applies ``rtl.patch``, ``bench.patch`` and
``doc.patch`` in that order to a copy of ``rtl/``, ``tb/``, ``model/`` and
``doc/`` in the build folder, and the released files are not changed.

The patch makes the following changes.

=========================  ===================================================
File                       Change
=========================  ===================================================
``model/scrb_ref_pkg.sv``  Revision 3 in ``ID``, the functions ``stat_next``
                           (one statistic at one clock edge) and
                           ``rd_flag_next`` (one rank-device flag at one clock
                           edge), and the class ``patrol_model`` (one walker
                           and its partition's two-entry patrol buffer, one
                           core cycle a step)
``tb/scrb_tb.sv``          ``CTRL`` bits [1:0] and the copies in the register
                           checks of ``axi``, a monitor of the statistics and
                           the patrol offers, the runs ``stats_clear``,
                           ``stats_total``, ``pat_hold`` and ``flags_clear``,
                           the bad-input modes of ``+rev3_bad``, and the
                           AXI readies' figures in the reset table of
                           ``reset_timing`` (2 ``axi_clk`` and 4 ``clk``
                           cycles, 3 and 6 in release 2.1)
=========================  ===================================================

The testbench works at the ports of ``scrb_top`` and through the register bus
only, because the sign-off command's design check refuses a testbench that
reaches inside the design. The rule on ``walk_ready`` and ``evt_ready`` can
be seen only at the pins of the partition instances, so it is checked by a
wrapper that holds the testbench as its child and reads those pins from
outside it (Friarbird-SCRB Ready Check). The same wrapper checks the AXI
readies against the slave's synchronized reset, which is not a port.

2 Model and Monitor
===================

2.1 Statistics
--------------

The model holds each statistic as a value known in one cycle, with the
increments and clears of the cycles after it. A read is compared with the
value at the start of the cycle in which the partition performs it. At each
clock edge a core reset gives 0, a clear (a write to the statistic or a read
of its copy) gives the increment of its cycle, and otherwise the increment is
added with saturation at 0xFFFFFFFF. A read of the statistic and a write to a
copy clear nothing. The stimulus places each increment in a chosen cycle by a
port event (a line on ``rsp_*``, a write-back commit, a snoop that kills the
waiting line, or a burst of counter updates), and checks that the event
occurred in its cycle.

2.2 Patrol Offers
-----------------

``patrol_model`` steps a walker and the patrol buffer of its partition in
every core cycle. After a ``CTRL`` write performed in cycle W that sets
``PAT_HOLD``, the hold acts from cycle W+2, and after the write in cycle W'
that clears it, the hold acts until cycle W'+1. While it acts, the raised
offer is not presented and nothing is taken, the address is kept, and the
interval count goes on. Walker register writes are applied in the cycle in
which the walker performs them.

The monitor compares ``pat_valid`` and ``pat_addr`` with the model in every
core cycle for each walker that a run has placed under the model. An offer
taken while the hold acts reaches ``pat_*`` one cycle later and shows as a
``pat_valid`` that the model lacks. A due offer that is not presented in the
first cycle after the hold ends shows as a missing one. These two comparisons
are the assertions of the hold. Each read of partition ``STATUS`` is compared
with ``pat_valid`` in the cycle in which the partition performs the read, and
``PAT_CUR`` is read twice inside a hold and compared with the model's address.

2.3 Latencies
-------------

The latencies below place the stimulus in chosen cycles. Those marked as
measured are not specified and were read on the patched RTL in Verilator with
the design's internal signals in view. The bench uses them as constants, and
each run checks that its events occurred in the cycles that it planned.

=========================================  ======  ===========================
Latency                                    Cycles  Source
=========================================  ======  ===========================
Bus clock edge to partition access         17      Measured
Bus clock edge to walker access            14      Measured
Bus clock edge to top register access      13      Measured, release 1.2
Top register access to the hold acting     2       Interface, section 4.9
Second half of a line to its statistic     2       Interface, section 4.4
Second half of a line to its rank-device   1       Datasheet, section 5.7
count and flag
Write-back commit to ``WB_DONE``           3       Measured
Snoop to ``WB_KILLED``                     5       Measured
Line pushed by the controller model to     7       Measured
its second half on ``rsp_*``
Core reset release to the end of the       260     Measured
clearing sweep
``rst_n`` low to the partition's reset     5       Measured
=========================================  ======  ===========================

The bursts that raise ``CNT_DROP`` by 2 and ``EVT_DROP`` by 2 and 3 depend on
the counter SRAMs' refresh, which runs every eight cycles from a phase that
the core reset sets. Their increments, cycle by cycle after the push, were
measured in the same way and are tables in the bench.

2.4 Rank-Device Flags
---------------------

``rd_flag_next`` steps one rank-device flag at one clock edge. An increment
that brings the count to or above ``RD_THRESH`` sets the flag, and an
``RD_FLAGS`` write of 1 clears it unless such an increment lands at the same
edge. An event of kind 1 is expected only when the flag was clear before the
edge. The increment of a line whose second half is on ``rsp_*`` in cycle V
lands at the end of cycle V+1, and a write with ``csr_req_valid`` high at the
partition in cycle R lands at the end of cycle R+1 (Friarbird-SCRB Scrub
Engine Datasheet, section 5.7).

Each trial starts from a count, a flag and a log that have been read back.
The model then steps the flag over the edges of the write and the increment,
and the bench compares ``RD_COUNT``, ``RD_FLAGS`` and the log with it once the
line has left. The stimulus checks that the second half was on ``rsp_*`` in
cycle V. The bench keeps cycle R of each write in ``flags_write_cycle``, and
the ready check confirms that the write was on the partition's ``csr_req_*``
pins in that cycle, so the measured latencies that place the write and the
line are both checked in every trial.

3 Runs
======

The sign-off command takes at most twelve runs, so each new run follows an
existing one in its ``+test`` list. The four design files of release 2.2
(``scrb_subch``, ``scrb_top`` and their ``_1100`` variants) carry the new
runs in the same places. The runs that changed are listed below with their
cycles and Verilator time in the partition's bench check. The new run's share
is the difference from the run alone.

===================================  ===================================  ========  =======
Run                                  New checks                           Cycles    Time
===================================  ===================================  ========  =======
``errors,stats_clear,flags_clear``   Clears of every statistic in the     12,941    1.0 s
                                     cycle of an increment, a reset
                                     meeting a clear, rank-device flags
                                     cleared around a reaching
                                     increment
``resets_bus,pat_hold``              ``PAT_HOLD`` in every phase of the   15,187    3.0 s
                                     walkers, ``STATUS[2]``, the
                                     patrol-free window
``mixed,stats_total``                Exact totals sampled by copy reads   17,666    4.3 s
``axi``                              ``CTRL[1]``, copy reads and writes,  30,721    5.3 s
                                     partial strobes, unmapped offsets
===================================  ===================================  ========  =======

Alone, ``stats_clear`` adds about 5,100 cycles to ``errors``,
``flags_clear`` about 3,400 to ``errors,stats_clear``, ``pat_hold`` about
5,800 to ``resets_bus`` and ``stats_total`` about 4,600 to ``mixed``. Before
``flags_clear`` was added, the twelve runs together took 38.1 s of Verilator
time at the partition and 37.9 s at the top, against the sign-off command's
40 s. The first row is from a later bench check of the partition, in which
the twelve runs took 16.6 s together.

3.1 Statistics
--------------

``stats_clear`` clears each statistic by a write and by a read of its copy in
the cycle of its increment and one cycle either side, and follows each clear
with a read that shows what it kept. ``CNT_DROP`` is cleared during the
clearing sweep, where a line raises it by 2, and in bursts of counter updates.
``EVT_DROP`` is cleared in bursts of uncorrectable lines that raise it by 1, 2
and 3. The run counts the clears that met each increment size and fails if
either kind of clear missed a size that its statistic can take (1 for six
statistics, 1 and 2 for ``CNT_DROP``, 1 to 3 for ``EVT_DROP``). A core reset
is placed in the cycle of a copy read that meets an increment, and a copy is
read in the first cycle after that reset (section 6).

``stats_total`` reads copies at random while traffic runs and adds them up.
The sums of ``LINES_CLEAN``, ``LINES_CORRECTED``, ``LINES_UNCORR`` and
``WB_DONE`` must equal the model's counts. The ``CNT_DROP`` sum with the
counts applied to the bank and row entries must equal the updates asked for,
and the ``EVT_DROP`` sum with the log's entries and ``LOG_OVERFLOW_COUNT``
must equal the events. ``WB_KILLED`` and ``WB_DROP_FULL`` are held to the
bounds that the controller model gives for them, as in the released runs.

A statistic at saturation cannot be reached at the ports. The patched
statistics unit, with the partition's parameters, is proved on its own by
``make stats-unit`` (Friarbird-SCRB Statistics Counter Proof), which this
change does not repeat.

3.2 Patrol Hold
---------------

``pat_hold`` runs the six walkers at intervals 0, 1, 2, 5, 91 and 44, with
ranges of one line and more and one end below its start, and with
``pat_ready`` high. The cases are listed below.

============================================  ================================
Case                                          Check
============================================  ================================
``CTRL`` written with 0x3, then 0x1           Read-back of both bits
Eight holds of growing length at growing      Model, ``PAT_CUR`` unchanged
spacing, with a second write of 1 in every    within each hold
other hold
Hold set and cleared one cycle before, in     Model
and one cycle after the raise of walker 4's
offer (interval 91)
Enable cleared, set again and written while   Model
enabled, and an end address moved, under the
hold
Pass end of walker 0 held back                ``PAT_DONE`` under the hold and
                                              after it, against the pass
                                              model
``pat_ready`` low until the buffer is full,   ``STATUS[2]`` with the buffer
the hold set, then two ready cycles that end  emptied before the read and
one cycle before the read or in its cycle     with one entry left in its
                                              cycle
Patrol-free window (Friarbird-SCRB Scrub      ``STATUS[2]`` of all six
Engine Datasheet, section 15.4), random       partitions until each reads 0,
``pat_ready``                                 then no ``pat_valid`` until the
                                              hold ends
Bus reset with the hold set                   ``CTRL`` reads 0x3 in the first
                                              cycle after it
Core reset with the hold set                  ``CTRL`` in the first cycle after
                                              it (``SLVERR`` or 0), walkers
                                              restarted without the hold
============================================  ================================

For the walkers at intervals above 1, the run counts where each walker stood
when the hold was set and when it was cleared: offer due, last cycle of the
interval, first cycle after a take, or within the interval. It fails if any
phase was missed, except a clear in the first cycle after a take, which
cannot occur because nothing is taken while the hold acts. At intervals 0 and
1 a walker has an offer raised in every cycle, so every hold meets one.

3.3 Rank-Device Flags
---------------------

``flags_clear`` sets ``RD_THRESH`` to 2 in partitions 0 and 3 and runs the
trials below. Each starts from a count of 0 with the flag clear. A trial with
the flag set first sends two corrected lines of its device well apart, and
checks that the count reads 2, the flag 1 and that one event of kind 1 was
logged. A write of 1 to the flag's bit then lands in the cycle given, counted
from the cycle in which the increment of a third line lands.

=========  ================  =====  ================  =========================
Partition  Counter           Flag   Write lands       Expected
=========  ================  =====  ================  =========================
0          ``RD_COUNT[4]``   Set    Same cycle        Flag 1, count 3, no event
0          ``RD_COUNT[4]``   Clear  Same cycle        Flag 1, count 2, one event
0          ``RD_COUNT[4]``   Set    One cycle before  Flag 1, count 3, one event
0          ``RD_COUNT[4]``   Clear  One cycle before  Flag 1, count 2, one event
0          ``RD_COUNT[4]``   Set    One cycle after   Flag 0, count 3, no event
0          ``RD_COUNT[4]``   Clear  One cycle after   Flag 0, count 2, one event
3          ``RD_COUNT[14]``  Set    Same cycle        Flag 1, count 3, no event
=========  ================  =====  ================  =========================

The run ends with a core reset of 16 cycles, placed so that the partition
reset begins in the cycle after walker 3 (interval 11, ``pat_ready`` high) has
had an offer taken into its empty patrol buffer, and checks that ``RD_FLAGS``
reads 0 after it. The bench finds the walker's phase from ``mc3_pat_valid``,
which rises in the cycle after each take while ``pat_ready`` is held high,
and keeps the planned first cycle of the partition reset in
``flags_reset_cycle``. The ready check confirms that the reset began in that
cycle after a taken offer and with ``evt_ready`` high. The controller model
lowers ``pat_ready`` from the cycle after ``rst_n`` falls, which is why the
interval is longer than the five cycles that the reset takes to reach the
partition. Alone the run takes 3,949 cycles.

4 Bad Inputs
============

``+rev3_bad=N`` makes the bench or its model expect behaviour that revision 3
rules out. ``make rev3-bad`` runs ``stats_clear``, ``stats_total``,
``pat_hold`` and ``flags_clear`` without a mode in the four-state simulator
with the simulator command of the project's checks (Friarbird-SCRB
Tool-Specific Files, section 2), and each must end in ``BENCH PASS``. It then
runs every mode, and each must end in ``BENCH FAIL`` with its first ``ERROR``
line from the check that the mode aims at. Modes 1, 5 and 6 run
``stats_clear``, mode 11 runs ``flags_clear`` and the others ``pat_hold``.
The modes are listed below with the first ``ERROR`` line and the error count
of each, from the four-state run. A run stops counting at 41 errors. The
whole target took 10 s. The bad modes of the ready check are run by
``make ready-check-bad`` (Friarbird-SCRB Ready Check, section 4).

====  ====================================  ====================================
N     Wrong expectation                     First ``ERROR`` line, errors
====  ====================================  ====================================
1     A clear drops the increment of its    ``sc0 CNT_DROP read in cycle 1014:
      cycle, as in release 2.1              0x00000002, model 0x00000000``, 14
2     ``PAT_HOLD`` ignored                  ``sc0 pat_valid 0 in cycle 1601,
                                            model 1 (hold 0)``, 41
3     ``STATUS[2]`` always 0                ``sc3 STATUS 0x00000006 read in
                                            cycle 4858, pat_valid 1``, 1
4     ``ID`` revision 2                     ``ID (0x0000) reads 0x5c2b0003,
                                            expected 0x5c2b0002``, 1
5     A write to a copy clears the          ``sc0 LINES_CLEAN read in cycle
      statistic                             1582: 0x00000002, model
                                            0x00000000``, 12
6     A read of the statistic clears it     ``sc0 LINES_CLEAN read in cycle
                                            1526: 0x00000002, model
                                            0x00000001``, 18
7     The hold acts one cycle longer        ``sc0 pat_valid 1 in cycle 1639,
      after it is cleared                   model 0 (hold 0)``, 41
8     The interval count stops while the    ``sc2 pat_valid 1 in cycle 1639,
      hold acts                             model 0 (hold 0)``, 41
9     A core reset keeps ``PAT_HOLD``       ``CTRL in the first cycle after a
                                            core reset: answer 0,
                                            0x00000000``, 41
10    The hold acts from W+1 to W', as      ``sc1 pat_valid 1 in cycle 1600,
      without the lane registers            model 0 (hold 1)``, 41
11    A clear in the cycle of an increment  ``sc0 RD_FLAGS[4] set, cleared in
      that reaches the threshold drops a    the cycle of its increment (0x1018)
      set flag, as in release 2.1           reads 0x00000010, expected
                                            0x00000000``, 2
====  ====================================  ====================================

5 Results
=========

The patched sources were checked with the sign-off command's lock, design,
bench and coverage checks at both levels, then its mutant check, on the
configurations of the 1.1 GHz grade with the design files of 909 ps. The runs
used a copy of the patched sources in ``build/eco_tb/src`` and copies of the
configuration and design files that name it. The verdict lines, quoted from
the command's output, are listed below with the working folder of each run
under ``build/eco_tb``.

==========  ====================  ====================================================
Level       Folder                Verdict line
==========  ====================  ====================================================
Partition   ``so_subch_bench``    ``PASS  bench        15 of 15 items passed, 654 s``
Partition   ``so_subch_bench``    ``PASS  coverage     3 of 3 items passed, 661 s``
Partition   ``so_subch_mutants``  ``PASS  mutants      2 of 2 items passed, 676 s``
Top         ``so_top_bench``      ``PASS  bench        16 of 16 items passed, 782 s``
Top         ``so_top_bench``      ``PASS  coverage     3 of 3 items passed, 797 s``
Top         ``so_top_mutants``    ``PASS  mutants      2 of 2 items passed, 1285 s``
==========  ====================  ====================================================

Every run of both levels ended in ``BENCH PASS``. Most of the time of the
bench check is the Verilator build. The figures behind the verdicts are given
below.

==========  ==========================  ======================================
Level       Check                       Result
==========  ==========================  ======================================
Partition   coverage                    Lines 99.693 % (649 of 651), branches
                                        98.729 % (233 of 236)
Partition   mutants, all                30 of 30 caught
Partition   mutants, control            18 of 20 caught, survivors 99 and 107
Top         coverage                    Lines 99.31 % (1,152 of 1,160),
                                        branches 98.472 % (451 of 458)
Top         mutants, all                30 of 30 caught, 2 proved equivalent,
                                        1 set aside
Top         mutants, control            19 of 20 caught, 2 set aside,
                                        survivor 92
==========  ==========================  ======================================

The uncovered lines and branches in revision 3's logic are the saturated
branch of ``scrb_stats`` and the reads of lanes 6 and 7 in
``scrb_csr_master`` and ``scrb_regfile`` (section 6). The others are those of
release 2.1. The survivors lie in logic of release 2.1: bit 5 of the bank
counters' refresh index after a reset and the row fetch's clock gate enable
(``scrb_cnt_sram``), and the reset value of a partition's CSR request
(``scrb_csr_slave``).

The draws held one mutant in revision 3's own logic, the walker ready gated
by the lane hold at the top, which ``workload`` caught. The new logic was
therefore also changed by hand in sixteen copies of the patched RTL, and each copy was run in Verilator
with ``axi``, ``stats_clear``, ``stats_total`` and ``pat_hold``. The changes
and the runs that failed are listed below.

==========================================  ==================================
Change                                      Failing runs
==========================================  ==================================
A clear drops the increment of its cycle    ``stats_clear``, ``stats_total``
A clear keeps bit 0 of ``EVT_DROP``'s and   ``stats_clear``, ``stats_total``
``CNT_DROP``'s increment only
A clear wins over a reset                   None (section 6)
A copy read clears nothing                  ``axi``, ``stats_clear``,
                                            ``stats_total``
A write to a copy clears                    ``stats_clear``
A read of the statistic clears              ``axi``, ``stats_clear``
``STATUS[2]`` held at 0                     ``pat_hold``
``STATUS[2]`` from the queue's empty flag   ``pat_hold``
Lane registers bypassed (hold from W+1)     ``pat_hold``
Walker ready not gated by the hold          ``pat_hold``
Offer to the partition not gated            ``pat_hold``
Hold reaches lane 0 only                    ``pat_hold``
``PAT_HOLD`` without reset                  ``pat_hold``
``PAT_HOLD`` loaded by any top write        ``axi``
``CTRL[1]`` read as 0                       ``axi``, ``pat_hold``
``ID`` revision 2                           ``axi``, ``stats_clear``,
                                            ``pat_hold``
==========================================  ==================================

The two mended rules were checked after those runs in the four-state
simulator with the simulator command of ``make rev3-bad`` (seed 1). Each run
below was made with the bench alone on the mended RTL and on revision 3's RTL
before the mend, as ``rtl.patch`` of commit b82a559 has it. The first
``ERROR`` line before the mend and the error count of each run are listed
below.

===================================  ===================================  ========
Run                                  First ``ERROR`` line before the      Mended
                                     mend, errors                         RTL
===================================  ===================================  ========
``flags_clear``                      ``sc0 RD_FLAGS[4] set, cleared in    Pass
                                     the cycle of its increment
                                     (0x1018) reads 0x00000000,
                                     expected 0x00000010``, 2
``errors,stats_clear,flags_clear``   The same line, 2                     Pass
``stats_clear``                      None, ``BENCH PASS``                 Pass
``stats_total``                      None, ``BENCH PASS``                 Pass
``pat_hold``                         None, ``BENCH PASS``                 Pass
``resets``                           None, ``BENCH PASS``                 Pass
``resets_bus``                       None, ``BENCH PASS``                 Pass
``reset_timing``                     None, ``BENCH PASS``                 Pass
``pass_resets``                      None, ``BENCH PASS``                 Pass
``axi``                              None, ``BENCH PASS``                 Pass
``errors``                           None, ``BENCH PASS``                 Pass
===================================  ===================================  ========

The second error of ``flags_clear`` before the mend is its trial at
partition 3 (``sc3 RD_FLAGS[14] ... reads 0x00000000, expected
0x00004000``). The neighbouring trials passed on both RTLs, as they must. The
partition ready rule is not judged by the bench alone. Its runs on both RTLs
are given in Friarbird-SCRB Ready Check, section 5.

The AXI readies were mended later, and ``reset_timing`` was run alone in the
same way on the RTL with that mend and on the RTL before it, as
``rtl.patch`` of commit dcf1446 has it, both with the new reset table. Before
the mend it ended in ``BENCH FAIL`` with 15 errors, the first
``reset_timing: s_axi_arready not at its reset value in clk cycle 4 after
axi_rst_n fell, table 4``, and after it in ``BENCH PASS``. With release 2.1's
figures in the table the mended RTL failed the run with six errors, which
report the readies at their reset value from ``clk`` cycle 4 and ``axi_clk``
cycle 2.

The bench was also built in Verilator (``--binary --timing``) on the mended
RTL, as the sign-off command builds it. ``flags_clear`` was run alone, in
mode 11, and with the random register starts of the design files
(``+verilator+rand+reset+2 +verilator+seed+7``), and the lists
``errors,stats_clear,flags_clear``, ``errors,stats_clear``,
``gaps,pass_resets``, ``resets,reset_timing``, ``resets_bus,pat_hold``,
``mixed,stats_total`` and ``axi`` were run with the plusargs of the design
files. Each gave the verdict and first ``ERROR`` line of the four-state run.

The sign-off command's design check then passed at both levels with the
patched sources (``PASS  design       14 of 14 items passed``), where it had
failed on the bench's references into ``dut``, and its bench check passed at
the partition (``PASS  bench        15 of 15 items passed, 212 s``).

6 Known Misses
==============

The measured latencies of section 2.3 were read on the RTL only, and the new
runs were not repeated on a netlist here. A latency that differs on a netlist
would make a run fail rather than pass unseen.

A core reset that meets a clear cannot be told from one that does not at the
ports. The partition's reset holds the statistics for several cycles and its
CSR slave takes no request while in reset, so a clear can meet only the first
of those cycles, and the later ones clear the statistic again. The run places
the reset on a copy read and checks the result, but the hand-made change in
which a clear wins over a reset passed every run. The rule is covered by the
unit proof of section 3.1.

The saturated branch of ``scrb_stats`` is not reached by the runs and is
listed by the coverage check. It is covered by the unit proof of section 3.1.

The reads of lanes 6 and 7, which the patched RTL writes as release 2.1's
netlist has them, cannot be reached at the ports, because the register file
decodes no walker or partition window above 5. Only the equivalence check
covers them.

``WB_KILLED`` and ``WB_DROP_FULL`` are checked against bounds in
``stats_total``, not exactly. Their exact behaviour at a clear is checked in
``stats_clear``.

``flags_clear`` runs in the sign-off command's bench check as part of
``errors,stats_clear,flags_clear``. The ready check does not, because the
bench of that check may not reach inside ``dut``. It runs in
``make ready-check`` on the RTL only. The sign-off results of section 5 were
made before the flag and ready checks. With them, the recorded sign-off runs
of both levels in run r20 (Run r20: Release 2.2 Laid Out Again) passed the
design, bench, coverage, mutant and gate-level checks at 909 ps and at
1.0 GHz, with the same coverage figures and survivors as section 5. After
the AXI readies' mend and its new reset table, the recorded runs of run r21
(Run r21: Release 2.2 with the AXI Readies Mended) passed the same checks
with the same coverage figures. The top's mutant draw changed with its RTL,
and its survivors are 92 and 112 there.

While the ready check was still part of the bench, the ten runs of section 5
were made once on the synthesized netlists of both levels in ``build/eco``
with the kit's cell models (four-state, without timing), and all of them
passed. The wrapper has not been run on a netlist, and none of these runs was
made on the routed netlists.

The controller model holds ``pat_ready`` low from the cycle after ``rst_n``
falls, so no partition reset in these runs begins with ``pat_ready`` high. A
patrol buffer that was empty with ``pat_ready`` high stays empty into the
reset only when the walker's interval is longer than the five cycles from
``rst_n`` to the partition, as for walker 3 in ``flags_clear`` and for the
walkers at interval 30 in ``resets``.

The revision 3 variant of the lockstep comparison clears ``CTRL[1]`` in every
``CTRL`` write for both copies, so the hold never acts there. The variant
returns the written bit in reads of ``CTRL`` and leaves ``pat_hold`` out of
its runs (Friarbird-SCRB Lockstep Comparison, section 6.1), so the hold is
checked by this bench alone.

7 Release 1.2 Testbench Change
==============================

Since release 2.0 the release 1.2 patches are folded into ``rtl/``, ``tb/``
and ``model/``, and release 1.2 is rebuilt from its own commit, 04dc4ed. The
record below is kept for the testbench change that the folded testbench
carries. The targets named in it are those of commit 04dc4ed.

7.1 Design
----------

Release 1.2 added patrol pass completion (``PAT_DONE``, ``IRQ_STATUS[2]``,
``IRQ_ENABLE[2]`` and revision 2 of ``ID``) to release 1.1. The model gained
``id_value``, ``pass_ends``, ``walker_next`` and the class ``pass_model``,
which steps ``PAT_DONE``, ``IRQ_STATUS``, ``IRQ_ENABLE`` and the core's
interrupt register one core cycle at a time. The bench gained the expected
``ID`` from the model, ``IRQ_ENABLE`` bits [2:0], ``PAT_DONE`` in the
register checks of ``axi``, a monitor of the model, and the runs
``pass_done`` and ``pass_resets``.

7.2 Model and Monitor
---------------------

The model sets bit N of ``PAT_DONE`` two cycles after the cycle in which walker
N takes an offer at or above its end address (Friarbird-SCRB Interface,
section 4.8). The monitor sees the offers on ``pat_*``, steps the model in
every core cycle and compares ``irq`` with it while a run holds the log
contents known. The runs hold ``pat_ready`` high, so that the take cycle of
every offer is known. Three latencies were measured on the RTL (taken offer
to ``pat_valid``, 1 cycle; bus clock edge to top register access, 13 cycles;
core interrupt register to ``irq``, 0 cycles).

7.3 Runs
--------

``pass_done`` followed ``errlog`` and ``pass_resets`` followed ``gaps``. They
covered pass ends at intervals 0, 1, 9 and 37, an end below the start, writes
of 1 around the set, disables around the pass-ending offer, new ranges,
``irq`` from each enable bit, and core and bus resets alone under traffic
with an access in the first cycle after each.

7.4 Bad Inputs
--------------

``+pass_done_bad=N`` (N = 1 to 7) made the bench or the model expect a wrong
set cycle, ``ID`` revision 1, a write that wins over a set, a core reset that
keeps the bits, a withdrawn offer that ends a pass, an ignored
``IRQ_ENABLE[2]``, or a pass that ends only at the end address. Each ended in
``BENCH FAIL`` in both simulators.

7.5 Results
-----------

The bench, coverage (lines 99.444 %, branches 98.568 %) and mutant checks
(29 of 30 and 18 of 20 caught) passed. The draw held no mutant in the new
logic, so ten hand-made changes of it were run, and each made at least one of
``errlog,pass_done``, ``gaps,pass_resets`` and ``axi`` fail.

7.6 Known Misses
----------------

The latencies of section 7.2 were measured on the RTL only. The new runs were
not repeated on a netlist, so the latencies and the ``irq`` comparison are
unchecked there. The exact cycle of a set is checked only while
``pat_ready`` is held high. Under random ``pat_ready`` the older runs
check the walker order and not ``PAT_DONE``.

``make pass-done-bad`` runs the seven bad-input modes of section 7.4 in the
four-state simulator and fails unless every one ends in ``BENCH FAIL``.
