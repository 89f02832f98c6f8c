.. ----------------------------------------------------------------------------
.. plan.rst  Friarbird-SCRB specification and implementation plan
.. ----------------------------------------------------------------------------

=====================================
Friarbird-SCRB Scrub Engine Datasheet
=====================================

1 Design
========

Friarbird-SCRB is the patrol and demand scrub engine of one memory-controller
quadrant. It corrects DDR5 chipkill read data, writes corrected lines back to
memory, counts errors per rank, device, bank and row, and reports failing parts
to software. It is built in ASAP7 at 1.0 GHz as two levels.

The levels, instances and names below are fixed.

=====================  =========================================================
Item                   Name
=====================  =========================================================
Partition level        ``scrb_subch``, hardened once, placed six times
Partition instances    ``u_subch0`` to ``u_subch5``, west to east
Top level              ``scrb_top``
Modes                  ``func`` (functional), ``shift`` (scan shift at 200 MHz)
Clocks                 ``clk`` 1.0 ns, ``axi_clk`` 2.0 ns, ``ref_clk`` 10 ns
Resets                 ``rst_n``, ``axi_rst_n``, ``ref_rst_n``, active low
Sizing parameter       ``WBQ_DEPTH``, write-back queue entries, 8 to 32
=====================  =========================================================

Each partition serves one x4 RDIMM subchannel. A read returns a line of 80
bytes from ten devices as two 320-bit halves. The partition decodes both
halves, returns 256-bit corrected halves with a status, queues corrected lines
for write-back, and updates its error counters. The top holds six patrol
walkers, the AXI4-Lite register file, a 16-entry error log, the interrupt,
the decay tick, the clock divider and the reset synchronizers.

The ports and registers are specified in the interface specification. This
document gives the function, the pipeline, the clocks and resets, and the
floorplan with its sizes.

2 Line Format and Code
======================

2.1 Bit map
-----------

A half holds eight beats of 40 bits. Beat ``b`` is ``data[40*b +: 40]``, and
device ``d`` (0 to 9) drives ``data[40*b + 4*d +: 4]`` of each beat. Devices 0
to 7 carry data and devices 8 and 9 carry the check symbols.

A half holds four RS(10,8) codewords. Codeword ``c`` (0 to 3) is beats ``2c``
and ``2c+1``, which is ``data[80*c +: 80]``. Symbol ``d`` of codeword ``c`` is
the byte ``{data[80*c + 40 + 4*d +: 4], data[80*c + 4*d +: 4]}``, so the
nibble of the odd beat is the high nibble. The first half holds line
codewords 0 to 3 and the second half line codewords 4 to 7.

A corrected half carries the eight data symbols of each codeword. Data symbol
``d`` of codeword ``c`` is ``rsp_data[64*c + 8*d +: 8]``. Write-back halves use
the read-return bit map.

2.2 Code
--------

The symbols are in GF(2^8) with the primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02. For the symbols
``s0`` to ``s9`` of one codeword the syndromes are

* ``S0 = s0 + s1 + ... + s9``
* ``S1 = s0 + alpha*s1 + alpha^2*s2 + ... + alpha^9*s9``

where ``+`` is XOR. The encoder chooses ``s8`` and ``s9`` so that both
syndromes are zero. With ``D0`` and ``D1`` the two sums over the data symbols
alone, ``s9 = (D1 + alpha^8*D0) / (alpha^8 + alpha^9)`` and ``s8 = D0 + s9``.
Both divisions are by a constant, so the encoder is a fixed XOR network.

A single failed device ``d`` with error value ``e`` gives ``S0 = e`` and
``S1 = alpha^d * e``. The ten powers ``alpha^0`` to ``alpha^9`` are distinct,
so the device is found by comparing ``S1`` with ``alpha^d * S0`` for each
``d``.

2.3 Verdicts
------------

Each codeword gets one of three results.

==============  ================================================================
Result          Condition
==============  ================================================================
Clean           ``S0 = 0`` and ``S1 = 0``
Error at d      ``S0 != 0`` and ``S1 = alpha^d * S0`` for one ``d`` in 0 to 9
Uncorrectable   any other syndrome pair
==============  ================================================================

A set of codewords (the four of a half, or the eight of a line) is clean when
every codeword is clean, corrected with device ``d`` when every codeword that
is not clean names the same device ``d``, and uncorrectable otherwise. A
corrected half has symbol ``d`` of each failing codeword XORed with its ``S0``
when ``d`` is a data device. An error on device 8 or 9 changes no data. An
uncorrectable half leaves the partition unchanged. Correction follows the
half's own verdict, also for a second half whose line verdict is
uncorrectable, and only its status carries the line verdict.

``rsp_status`` is 0 for clean, 1 for corrected and 2 for uncorrectable.
``rsp_device`` names the device when the status is corrected and is 0
otherwise.

3 Decoder
=========

3.1 Pipeline
------------

The decoder is a fixed five-stage pipeline with no stall. ``rd_ready`` is high
whenever the partition is out of reset, so the decoder takes one half every
cycle. That is 32 bytes a nanosecond, against the 25.6 bytes a nanosecond of a
DDR5-6400 subchannel (6,400 MT/s on 32 data bits).

The stages are as follows.

=======  ======================================================================
Stage    Work
=======  ======================================================================
P0       Input port register (data, address, id, patrol flag, last flag)
P1       Syndromes ``S0`` and ``S1`` of the four codewords
P2       Locator (ten constant multipliers and compares for each codeword)
P3       Half verdict and correction, first-half record, line verdict
P4       Output port register
=======  ======================================================================

A half accepted in cycle ``c`` leaves on ``rsp_*`` in cycle ``c+5``. The
limit is seven cycles, which leaves two stages for later timing fixes.
``rsp_id``, ``rsp_patrol`` and ``rsp_last`` repeat the half's own ``rd_id``,
``rd_patrol`` and ``rd_last``.

3.2 First-half record
---------------------

The two halves of a line are consecutive accepted transfers, and any number of
idle cycles may fall between them. Each accepted half with ``rd_last`` low
loads the first-half record as it passes P3. The record holds the line
address, the half verdict and device, the queue entry reserved for the line
(or none) and a kill bit. The next accepted half with ``rd_last`` high
consumes the record, however many cycles later it comes.

The first half leaves with the verdict of its own four codewords. The second
half leaves with the verdict of the whole line, which binds. A second half
that finds no record, or whose address differs from the record's, is returned
as uncorrectable and is never enqueued. This covers a reset between the two
halves. A first half that finds a record already loaded replaces it, and the
older line is never enqueued.

Every second half produces one line result for the counters and statistics
(address, line verdict, device) in the cycle in which it leaves on ``rsp_*``.
Second halves without a record can follow each other in consecutive cycles, so
line results can come in every cycle.

4 Write-Back Queue and Snoop
============================

4.1 Queue
---------

A line whose line verdict is corrected, from a demand read or a patrol read,
is written back to memory. The queue is a ring of ``WBQ_DEPTH`` entries. Its
entry table is in flops and holds the 34-bit line address and the state of
each entry. The data of entry ``e`` takes rows ``2e`` and ``2e+1`` of the one
64x256 SRAM, so the SRAM holds up to 32 lines.

An entry is reserved when the first half of a line passes P3 and the entry at
the ring's tail is free. The first half's corrected data is then written to
its first row, and the record holds the reservation. When the second half
passes P3, the line is enqueued if its line verdict is corrected, no snoop has
killed it and the entry is reserved. The second row is then written and the
tail advances. Otherwise the reservation is released.

Writing the first half before the line verdict is known avoids a 256-bit
holding register for every line.

4.2 SRAM port
-------------

The SRAM has one port, which is shared by enqueue writes and write-back reads.
Enqueue writes always win, and write-back reads take the free cycles. A full
queue makes no enqueue writes, so it drains under a continuous stream of
corrected lines. A corrected line that finds no free entry is counted in
``WB_DROP_FULL``.

4.3 Write-back port
-------------------

Entries leave in ring order. Both rows of the head entry are read into the
write-back buffer before its first half is presented, so that no queue write
can delay the second half. The encoder rebuilds the two check symbols of each
codeword, and the line leaves on ``wb_*`` as two 320-bit halves.

A write-back is committed when its first half is accepted. Only ``wb_valid``
and ``wb_ready`` high in the same cycle make a transfer. The first half's
``wb_valid`` may fall, and its payload change, before it is accepted. From the
commit on, the second half is presented until it is accepted and is never
withdrawn. The entry is freed when the second half is accepted. With the
queue otherwise idle, a line's first write-back half is first offered nine
cycles after its second read half is accepted.

4.4 Snoop
---------

A write-back must never overwrite a newer host write. The contract with the
controller is as follows.

* The controller presents every host write on ``snp_*`` in the cycle in which
  it accepts that write.
* Read data that it returns is never older than a host write that it presented
  before the first half of that read.
* It orders a committed write-back ahead of any host write to the same line
  that it accepts in the same or a later cycle.
* It sends the two halves of a line as consecutive accepted transfers and
  never abandons a line after its first half, so a second half always belongs
  to the latest first half.
* ``rst_n`` is shared by the controller and the partition, so a reset discards
  a partial write-back at both ends.

The partition therefore catches every snoop from the cycle in which a line's
first half is on ``rd_*`` until its write-back is committed. The snoop
register (S0) captures ``snp_*`` in the cycle in which they are presented. In
the next cycle S0 is compared with every queue entry, every decode stage P0 to
P3, the first-half record and the line in the write-back buffer. A match kills
the line.

=========================  =====================================================
Where the line is          Effect of a match
=========================  =====================================================
Decode stage or record     Kill bit set, the line is never enqueued
Queue entry                Entry marked killed, freed unread at the head
Write-back buffer          Line dropped unless committed
=========================  =====================================================

S0 also holds ``wb_valid`` of a first half low in the cycle in which S0 holds
a valid snoop to the same address, so that the controller can't commit a line
whose address is still in the snoop pipeline. A committed line is out of the
snoop's reach. Killed corrected lines are counted in ``WB_KILLED``.

Two queued lines with one address are both written back, in ring order, and a
snoop to that address kills both.

The write-back handshake needs ``wb_ready`` and the S0 match in the cycle in
which they occur, so these two are the exceptions to the rule that every port
is registered. ``wb_ready`` drives the write-back buffer's next state
directly, because a commit seen one cycle late would offer an accepted first
half twice. The S0 match gates ``wb_valid`` after its output register, because
a gate in front of the register would act a cycle late and let an old line be
committed. Both are a single gate deep.

4.5 After a core reset
----------------------

A host write presented while the partition is still in reset is not seen,
because the partition leaves reset after the top's synchronizer and the reset
pipeline. The line whose first half was waiting on ``rd_*`` during that time
may therefore carry data older than that write. The line of the first half
accepted after every core reset, a lone second half included, is returned
but never enqueued, and when it is corrected it is counted in ``WB_KILLED``. Every later line has its
first half presented after the partition left reset, so its snoops are seen.

4.6 Protocol models
-------------------

The queue protocol is checked by two Murphi models before its RTL, at two line
addresses and two entries, the smallest size at which two lines collide in the
queue, the record and the write-back port. The message model covers the
messages between the controller and the queue. The pipeline model covers the
decode stages, the record, S0, the entry ring, the SRAM port and the
write-back port cycle by cycle. Both check freshness, the delivery of a
committed second half, ring order, entry ownership and progress, and the
pipeline model also checks that a snoop reaches every copy of its line in the
cycle after S0.

Both models pass (5,076 and 1,536,382 states, in 0.1 s and 61 s on the project
machine). Six protocol faults seeded one at a time were each found, and each
trace is a directed test of the testbench.

=====================================  ========================================
Seeded fault                           Failing case
=====================================  ========================================
Record not compared with S0            Snoop between the halves, old line
                                       written back
``wb_valid`` gated by any snoop        Snoops to another line in every cycle
                                       starve the write-back
Second half dropped after a commit     The controller waits for a second half
                                       that never comes
No kill of the first line after reset  Host write during reset overwritten by
                                       old data
No S0 gate on ``wb_valid``             Snoop one cycle before acceptance,
                                       old data committed
S0 left out of the enqueue decision    Snoop in the cycle of the second half,
                                       old line queued
=====================================  ========================================

The models settled the following rules. A first half that replaces a record
keeps the record's reserved entry and rewrites its first row. An entry freed
in a cycle is not reserved again in that cycle, and a head entry that S0 kills
in a cycle is not read. The head moves at most once a cycle. A reserved entry
hit by a snoop stays reserved, with the kill held by the record, and its second
half releases it. The first line after a reset takes a reservation, which its
second half releases. The second half is offered in the cycle after the
commit.

The models found one gap in the contract. Without the rule that the halves of
a line are consecutive, a second read of a line can replace a killed record
and clear its kill bit, and the old second half of the first read then pairs
with it. The contract rule above closes it. The models leave out the decoding,
the SRAM latency, the statistics and progress while reads continue.

5 Error Counters
================

5.1 Address decode
------------------

The counters decode the 34-bit line address ``A`` as follows.

==========  ================================================
Bits        Field
==========  ================================================
A[5:0]      Line within the row
A[10:6]     Bank (bank group and bank, 32 banks)
A[27:11]    Row (17 bits)
A[28]       Rank (2 ranks)
A[33:29]    Not decoded by the counters
==========  ================================================

5.2 Counters
------------

Each line result that is not clean adds one to three leaky-bucket counters.

================  ===========  ========  =========  ========================
Counter           Store        Entries   Width      Updated by
================  ===========  ========  =========  ========================
Rank and device   flops        20        8 bits     corrected lines
Bank              64x21 SRAM   64        10 bits    corrected, uncorrectable
Hashed row        256x32 SRAM  256       8 bits     corrected, uncorrectable
================  ===========  ========  =========  ========================

The bank index is ``{rank, bank}``. The row index is
``row[7:0] XOR {bank, rank, 2'b00}``, and the 15-bit tag is
``{rank, bank, row[16:8]}``, so the index and the tag together give the row
back. A row update that finds a different tag, or an invalid entry, replaces
the entry with the new row, marked valid, at the update's own increment. Counts
saturate.

A bank entry holds a sticky flag, the epoch of its last write and the count. A
row entry holds a valid bit, the tag, the epoch and the count.

``CTRL.CNT_EN`` = 0 stops the increments of all three counters, and with them
their threshold events and the ``CNT_DROP`` count. Events of kind 0, the line
statistics, the decay and the refresh continue.

5.3 Decay and epoch
-------------------

A 10-bit epoch counter advances on every tick. The flop counters lose one on
each tick and stop at zero. SRAM entries decay when read: the entry's count is
reduced by the number of ticks since its stored epoch and stops at zero. Banks
use the full 10-bit epoch and rows its low eight bits.

The difference of two W-bit epochs is exact while fewer than 2^W ticks pass
between two writes of an entry. A background refresh therefore rewrites one
bank entry and one row entry every 8 cycles, in turn, with the decayed count
and the current epoch. It keeps the bank flag and the row's valid bit and tag.
A refresh waits at most four cycles for its slot, so a row entry is rewritten
at least every 2,052 cycles. Ticks must come at least 9 cycles apart, which
allows at most 228 ticks between two writes, under the 256 that eight bits
tell apart. Section 6.4 turns this into a rule on ``TICK_DIV``.

5.4 Thresholds and events
-------------------------

Thresholds are tested only when a counter is incremented. An increment that
brings a count to or above its threshold register (a threshold of zero is off)
sets the counter's sticky flag and sends an event to the top if the flag was
clear. Rows have no flag and send an event each time an increment takes their
count from below the threshold to at or above it. An uncorrectable line sends
an event of kind 0 with device 15.

Each event carries the address of the line that caused it. A kind 1 event
carries the corrected device. Kinds 2 and 3 carry the device when the line was
corrected and 15 when it was uncorrectable.

Events enter a two-entry FIFO towards the top. Up to three can arrive in one
cycle, and they are queued in the order bank, row, then kind 0 or 1. Those
that find the FIFO full are dropped and counted in ``EVT_DROP``. The kind 0
or kind 1 event of a line arrives one cycle after its line result, and its
bank and row events at least four cycles after the line result, not
necessarily in the same cycle.

5.5 SRAM port schedule
----------------------

Each counter SRAM has one port. An update of an entry reads it in slot ``s``,
registers the read data in ``s+1``, computes the decayed and incremented entry
in ``s+2`` and writes it in ``s+3``. The write slot stays reserved even when a
register write has cancelled the update, so that the schedule never depends on
a cancel. A register read passes the same stages and answers in ``s+3``, and a
register write uses its one slot.

A free slot goes to the first of the following users that wants it.

=========  ==================================================================
Priority   User
=========  ==================================================================
1          Clearing sweep, every slot while it runs
2          Write of the update that read three slots earlier
3          Register access
4          Refresh
5          Event waiting in the merge buffer, oldest first
6          New event from the line result
=========  ==================================================================

Each line result that is not clean asks for one update in each SRAM, and line
results can come in every cycle. A new event that gets no slot waits in a
two-entry buffer. It merges into the youngest buffered event for the same SRAM
entry, and for rows only when the tag matches too. The increments add and
saturate, the merged event takes the newest line's address and device, and
the threshold is tested once on the summed increment, which gives at most one
event. A new event that is neither taken, merged nor buffered is dropped and
counted in ``CNT_DROP``, once for each SRAM.

An update takes effect in the order of its read slot. A later read of the same
entry, by an update or a register read, sees it through forwarding before it
is written. The outcomes where register access, refresh and events meet on one
entry are listed in the interface specification, section 4.3.

5.6 Clearing sweep
------------------

After every core reset a clearing sweep writes all 64 bank entries and 256 row
entries to zero, one entry a cycle in each SRAM, in the 256 cycles after the
partition leaves reset. ``STATUS.CLEARING`` reads 1 during the core reset and
the sweep. The SRAMs take no events and no register accesses while it runs
(interface specification, section 4.3). The rank-device
counters, their events and the events of kind 0 work as usual. The refresh
starts when the sweep ends. The sweep is needed because the SRAMs hold random
or stale contents after power-up and reset.

5.7 Timing of counter effects
-----------------------------

The cycles below are counted from the cycle ``V`` in which a second half is on
``rsp_*``, the cycle ``R`` in which ``csr_req_valid`` is high at the partition
pin, and the cycle ``T`` in which ``tick`` is high at the partition pin.

=================================================  ==========================
Effect                                             Cycle
=================================================  ==========================
Rank-device count and flag updated                 end of V+1
Kind 0 or kind 1 event enters the event FIFO       V+1
SRAM update read slot                              V+1 at the earliest
SRAM update written, its threshold event enters    read slot + 3 (V+4 at the
the event FIFO                                     earliest)
``LINES_*`` statistics updated                     end of V+2
Register write to a flop register or statistic     end of R+1
Register read of a flop register or statistic      the value held in R+1,
                                                   without the updates that
                                                   land at its end
``EPOCH`` advanced, flop counters decayed          end of T+1
=================================================  ==========================

An event that enters an empty event FIFO in cycle ``E`` is shown on
``evt_valid`` in cycle ``E+1``.

6 Top Units
===========

6.1 Patrol walkers
------------------

Each subchannel has a walker in the top strip above its partition. While
enabled, it offers its current line address on ``walk_*`` and holds the offer
until the partition takes it. The next offer comes ``PAT_INTERVAL`` cycles
after the cycle in which the last one was taken, or after the cycle of the
write that enabled the walker. Intervals 0 and 1 both give offers in
consecutive cycles.

After each taken offer the address steps by one, or returns to the start
address when it was equal to or above the end address. An end address below
the start address therefore repeats the start address. A write of 1 to the
enable of a disabled walker loads the start address. Start and end addresses
written while the walker runs are used from its next step. Clearing the enable
withdraws an offer that has not been taken.

The partition forwards each offer to the controller on ``pat_*`` through a
two-entry buffer. The controller gives these reads the lowest priority.

From release 1.2 each walker registers the end of a pass in one flop beside
its address logic. The flop is set in the cycle after a taken offer whose
address was equal to or above the end address, from the same compare that
chooses the start address for the next step. The register file turns the
six flops into the sticky bits of ``PAT_DONE`` one cycle later (interface,
section 4.8).

6.2 Register file and bus
-------------------------

The AXI4-Lite slave runs on ``axi_clk`` and handles one transaction at a time.
It answers ``ID`` and ``STATUS`` itself and hands every other access to the
register file in the ``clk`` domain by a four-phase level handshake. The slave
raises the request level with the address and data held. The register file
performs the access once, on the rising request, and raises an acknowledge
level with the read data. The slave then lowers the request, and the register
file lowers the acknowledge.

The register file also holds a busy level from the start of an access until
it has seen the request fall, and the slave raises a new request only after
it has sampled busy low. After an AXI reset the slave takes the core as busy
until its first sample, because an access handed over before the reset may
still be running. The register file samples the request level in every cycle,
core reset included, and only a rise that it sees while out of reset starts an
access. A request that is still high when the core leaves reset is therefore
never new, and the fall of the request in an AXI reset can't start an access.

Accesses to a partition pass two register stages each way on the narrow
``csr_*`` bus, with one request outstanding.

6.3 Error log and interrupt
---------------------------

A round-robin arbiter takes at most one event a cycle from the six lanes into
a 16-entry log. It grants the lowest lane above the one granted last, else the
lowest lane, and lane 0 comes first after reset. Each lane has two register
slices between its partition and the arbiter, and a slice takes at most one
event every two cycles. An event granted while the log is full is taken and
lost. It is counted in ``LOG_OVERFLOW_COUNT`` and sets
``IRQ_STATUS.LOG_OVERFLOW``.

The interrupt is the OR of the enabled status bits, ``LOG_NONEMPTY``,
``LOG_OVERFLOW`` and, from release 1.2, ``PAT_DONE``, which is high while any
walker's pass-end bit is set. It is registered once in the ``clk`` domain and
once in the ``axi_clk`` domain.

6.4 Tick
--------

``ref_clk`` clocks one toggle register and the two stages of its own reset
synchronizer. The toggle is held at 0 during the reference reset. A
synchronizer brings it into the ``clk`` domain, where each change marks one
reference period, so a reference reset that finds the toggle at 1 counts as
one more period. The core side follows the toggle through a core reset, and
the release of a core reset is not counted as a period.

While ``TICK_EN`` is 1 and ``TICK_DIV`` is not 0, a divisor counts reference
periods and sends one tick when the count reaches ``TICK_DIV``, then starts
again. Clearing ``TICK_EN``, writing 0 to ``TICK_DIV`` or a core reset clears
the count, and a ``TICK_DIV`` lowered below the current count gives a tick at
the next period. The tick passes one register in the top and one in each
partition, so all six partitions take it in the same cycle.

Ticks must come at least 9 cycles apart (section 5.3). The synchronizer can
shorten one interval by a cycle, so ``TICK_DIV`` times the reference period
must be at least 10 ``clk`` periods. The nominal 10 ns reference meets this
with every ``TICK_DIV``, and a faster reference clock needs a ``TICK_DIV``
that keeps the product at 10 ns or more.

7 Clocks and Resets
===================

7.1 Clocks
----------

``clk`` enters at the north edge. The top divides it by two in one register,
and ``axi_clk`` is defined at a clock buffer after that register. The divided
clock also leaves on ``axi_clk_out``, so the bus master receives its phase,
and the AXI and ``irq`` budgets count from the ``axi_clk_out`` edge at its
pin. Paths between ``clk`` and ``axi_clk`` are synchronous and timed. ``ref_clk``
is asynchronous to both and clocks only the tick's toggle register and the
reference reset synchronizer.

7.2 Resets
----------

Each reset is sampled by a two-stage synchronizer of its own domain, for its
assertion as well as its release, before any flop uses it. Every flop has a
synchronous reset, because ASAP7's scan flops have no asynchronous one. An
asynchronous assertion that reached live synchronous-reset flops directly
could land in the setup window of some and not others, and a half-reset AXI
request could then be taken by the core as a valid write.

The core reset reaches each partition through one register stage in the top
and two in the partition. The top's own core logic is released from the same
depth, so the register file, the walkers and every partition leave reset on
the same edge. The AXI slave takes its core-in-reset indication from that
stage through one ``axi_clk`` register.

The divider is never stopped by an AXI reset, because every AXI flop needs
clock edges for its synchronous reset. In the first cycle of a synchronized
core reset the divider is set to a known phase, which at most stretches one
low phase, and it toggles through the rest of the reset.

7.3 Minimum reset lengths
-------------------------

Each reset must be held low at its port for at least the following time.

============  ====================  ===========================================
Reset         Minimum               Made of
============  ====================  ===========================================
rst_n         16 clk cycles         2 synchronizer stages, 3 pipeline stages,
                                    2 axi_clk cycles for the AXI slave to end a
                                    pending access, and margin
axi_rst_n     4 axi_clk cycles      2 synchronizer stages, one cycle asserted
                                    at every AXI flop, and margin
ref_rst_n     4 ref_clk cycles      2 synchronizer stages, one cycle asserted,
                                    and margin
============  ====================  ===========================================

7.4 A reset of one domain alone
-------------------------------

A core reset alone returns all core logic to reset: partitions, walkers,
register file, error log, counters and tick divisor. Queued lines and a
partial write-back are discarded. ``rd_ready`` and ``walk_ready`` are low, and
``rsp_valid``, ``wb_valid``, ``pat_valid`` and ``evt_valid`` are low. While
the core is in reset the AXI slave answers SLVERR to every address but ``ID``
and ``STATUS`` and ends a pending core-backed access with SLVERR. After the
release each partition runs its clearing sweep, and its first accepted line is
not enqueued.

An AXI reset alone returns the AXI slave to idle. An outstanding transaction
gets no response, and the slave's ready and valid outputs and ``irq`` are low
during the reset. Core registers keep their values. An access already handed
to the core is completed there, and its answer is discarded. The divider keeps
running.

A reference reset alone holds the toggle register, so ticks stop and resume
after the release.

No port accepts a transfer while the logic behind it is in reset.

7.5 Four-state simulation
-------------------------

The divider takes a known phase only from a step of the synchronized core
reset from released to asserted that it has seen. A four-state simulation
must therefore hold ``rst_n`` high for at least three ``clk`` cycles before
its first assertion, so that the synchronizer and the first pipeline stage
hold known released values. The divider then has its phase three ``clk``
edges after ``rst_n`` falls. The AXI reset synchronizer needs ``axi_clk``
edges, so ``axi_rst_n`` must stay asserted for its four ``axi_clk`` cycles
after that point.

Registers that carry only data have no reset, for example the decoder's
pipeline data, the first-half record's fields, the buffered counter events
and the log entries. They are unknown until first loaded, and every output
that could show them is qualified by a valid or reads as zero. ``rsp_data``
is unknown until the first response. No control output is unknown after
reset.

8 Scan and Test
===============

The design has full scan. In ``test_mode`` every flop, the AXI and reference
domains included, is clocked from ``clk`` through a clock multiplexer, and
every clock gate passes the clock while ``scan_en`` is high. Scan flops are
swapped in after the floorplan and stitched by location after the first global
placement. Each partition has eight chains that stay inside it, and the top has
four of its own, so the top has 52 scan inputs and outputs. No chain ends on a
synchronizer's first stage. Clock gates, SRAMs and synchronizers sit behind
wrapper modules. Each scan output is its chain's last flop ANDed with
``scan_en``, so it reads 0 outside shift.

8.1 Test modes
--------------

The block is timed in three modes. The test modes run ``clk`` at the
tester's 5.0 ns, and the tester drives and strobes every port on ``clk`` with
2.0 ns of that period in and out, counted from the mean clock arrival at the
registers.

==========  ==============  ===========  ==========================================
Mode        ``test_mode``   ``scan_en``  Use
==========  ==============  ===========  ==========================================
func        0, held         0, held      Functional operation at 1.0 GHz
shift       1, held         1, held      Loading and unloading the chains
capture     1, held         timed        Stuck-at capture, and the edges of
                                         ``scan_en`` between shift and capture
==========  ==============  ===========  ==========================================

The tester follows the protocol below, on which the capture constraints rest.

* ``test_mode`` is high and static through the whole test.
* ``scan_en`` changes on ``clk`` within the input budget, and rises at least
  one ``clk`` period before the first strobe of ``scan_out`` after a capture.
* The resets are driven in step with ``clk``, within the input budget.
* ``axi_clk_out`` is the divider's output and is strobed, if at all, as a
  data output.

8.2 Capture timing
------------------

Capture is the functional logic with every clock multiplexer passing
``clk``, so it adds the paths below to those of the functional mode. Each is
timed for setup and hold at 5.0 ns, at SS, TT and FF.

==============================  ===================================  ============================================
Paths                           Functional mode                      Capture mode
==============================  ===================================  ============================================
AXI domain to and from the      ``clk`` and the divided              One clock, ``clk``, through the multiplexer
core domain                     ``axi_clk``, timed as a generated
                                clock
Reference toggle into the       Bound of 1.0 ns, hold cut            Ordinary path on ``clk``
tick synchronizer
Reset ports into their          Bound of 1.0 ns, hold cut            Inputs on ``clk`` at the scan budget,
synchronizers' first stages                                          with hold
``scan_en`` to scan enable and  Held at 0                            Input on ``clk`` at the scan budget,
clock-gate test enable pins                                          with hold, so both values are timed
``scan_en`` to ``scan_out``     Held at 0                            Two periods, because the tester raises
                                                                     ``scan_en`` one period before it strobes
Functional ports                Their own budgets                    The scan ports' budget on ``clk``
==============================  ===================================  ============================================

The capture constraints make two exceptions. ``test_mode`` is held high by
case analysis, because it selects the clocks that define the mode. The
combinational path from ``scan_en`` through each scan output's AND gate to its
port has two periods for setup and none extra for hold, because the tester
raises ``scan_en`` a whole period before it strobes ``scan_out``. The scan
shift testbench asserts that order at every strobe.

The partition's ``test_mode`` pin selects no clock, so its capture timing is
its functional timing at 5.0 ns, with its ``scan_en`` paths added. Those paths
are held constant in its functional mode, so the partition has a capture mode
of its own with the same two exceptions but for ``test_mode``. Its timing
views are written with ``scan_en`` free, so that the top times the
partition's ``scan_en`` pin in capture as well.

9 Floorplan and Clocking
========================

The outline is a rectangle of about 5:1. The six partitions stand in a row
along the south edge, 5.4 um (20 rows) above it. The band below them holds a
buffer for every controller port, because each port that switches needs a cell
of the top at its pin, and every top controller pin lies directly below the
partition pin that it meets through that buffer. The channels between
partitions are at most 12 um wide, and the top's own logic fills the strip
above them.

Inside the partition the controller port registers form a band along the south
edge in pin order. The decoder sits above the read-return and response pins,
and the encoder above the write-back pins. The 64x256 SRAM stands flush with
one side edge at mid-height with its pins facing the datapath, and the two
counter SRAMs stand flush with the other side edge near the north, with the
counter logic between them and the north pins. The partition clock pin is at
the middle of its north edge.

About 1,070 controller signals leave each partition's south edge. On M3 and M5
at every second track (0.072 um and 0.096 um) they take about 44 um of edge.

The partition's power straps end on M6, one track wide and centred between
reserved tracks, 5.12 um apart for each supply, and each M5 strap below meets
them with a via. The top joins them from single-track M7 straps, 2.56 um apart
for each supply, which are fed from M8 straps 1.6 um wide and 10 um apart for
each supply and M9 straps 1.6 um wide and 20 um apart. The partition's supply
pins are cut into one piece for each of its M5 vias, because the top's drop
analysis loads a partition at the centre of each pin shape. A strap given as
one pin would put a partition's whole current at its middle.

The top's rails reach the M7 straps through via stacks, and every stack
blocks M3 to M6 tracks beside its rail. With a stack at every strap, a third
of the horizontal M4 and M6 tracks of the strip were lost to them. Above the
port band each rail therefore keeps the stack of every fourth strap of its
net, offset by one strap from rail to rail, so that a column of straps blocks
a quarter of the rails' tracks. A short rail in a channel keeps at least one
stack, and the port band's rails keep all of theirs.

``clk`` enters at the north edge of the top. The clock tree script builds the
structure below and leaves the placing and balancing of the buffers to the
tree builder.

* Each SRAM clock pin is taken off the clock net before the tree is built and
  is fed afterwards by a buffer of its own from the net that feeds the
  nearest register leaf, so that the SRAMs are clocked at the registers'
  level and not on a macro tree of their own.
* The top's tree balances the top's registers against the latency that the
  partitions' views give, so the partitions' own trees count in it. The
  views give the latest register of the partition, so the builder leaves the
  partitions early against their mean. The tree is then evened out by skew
  alone, and delay buffers go in front of the six partition clock pins, in
  whole stages alike and a last stage sized for each pin, until each
  partition's mean arrival, the pin's arrival plus the mean inside the
  partition that its views stage measures, is nearest the middle of the
  top's core registers at SS. Placement estimates do not show which leaves
  come out early once routed, so the ECO stage, on the extracted tree, puts a
  delay buffer in front of each leaf buffer of the top whose registers lie
  more than 28 ps under the latest, and sizes the last stage in front of each
  partition pin again, with arrivals taken as the skew budget below takes
  them.
* Every net of the tree above the last buffer level is found by query and
  routed on the trunk layers of section 10 (M5 and M6 in a partition, M6 and
  M7 at the top), clear of the reserved tracks.
* The top's clock gates keep 20 free sites (1.08 um) on each side, so that
  the gates and the roots of their trees do not crowd one spot of the strip.
* The forwarded ``axi_clk_out`` is driven by a BUFx8 port buffer, so that
  the chip's load moves its edge little, and gets delay buffers in front of
  that buffer until its hold as a data output of the test modes is met at both
  corners. Its edge then falls after the edge of the AXI registers, so the AXI
  outputs and ``irq`` are repaired for hold against it with 50 ps to spare,
  which covers the clock path credit that flat timing gives and the top's
  timing model can't.

The insertion delays measured on the routed design are given below. They are
taken from flat timing with both levels' parasitics (run r08). A pin's value
is the middle of its early and late arrival, and a register range runs from
the earliest early to the latest late arrival, derate included.

=======================================  ============  ============  ============
Insertion delay (ps)                     SS            TT            FF
=======================================  ============  ============  ============
Clock port to partition clock pins       182 to 187    140 to 145    116 to 121
Partition registers, mean of the middle  364           273           222
Partition registers, early to late       323 to 408    240 to 307    194 to 252
Top registers, early to late             318 to 400    242 to 297    197 to 241
=======================================  ============  ============  ============

Skew is counted late against early with the 5% derate, so a register pair
sees 5% of the sum of its two unshared tree paths. With no credit for a
shared path at all, the skew of any pair is at most the
latest late arrival less the earliest early arrival of all core registers. At
364 ps of insertion the derate alone takes about 36 ps of that window at SS,
which leaves about 60 ps for the spread of the nominal arrivals. The window
measured 89.9 ps at SS, 66.6 ps at TT and 57.7 ps at FF (run r08), so the
100 ps limit holds at every corner even without the credit. With the credit,
as sign-off times it, the worst pair reads 83.9 ps at SS.

Three classes are budgeted so that the part of the design at fault can be
told. They are checked one by one and are not added together. A pair is any
two core registers of the class, whether or not a path joins them, and is
credited with the delay of its shared tree path as at sign-off. The spread
of the pins and the offset of the top's registers are taken on the middle of
each early and late arrival, and the offset is that of the top register
farthest from the partitions' mean.

=====================================  ==========  ======  ======  ======
Class                                  Budget      SS      TT      FF
=====================================  ==========  ======  ======  ======
Two registers in one partition         50 ps       49.8    37.8    33.5
Spread of the partition clock pins     15 ps       4.9     5.2     5.0
Top registers to partitions' mean      20 ps       18.5    11.8    9.3
Any two core registers                 100 ps      83.9    62.5    54.6
=====================================  ==========  ======  ======  ======

Inside a partition the tree builder reports about 20 ps of skew before
routing and allows up to 25 ps more for routing, and the derate on the
partition's 176 ps from its clock pin adds up to 18 ps for two registers that
share only the pin. 50 ps is given to it, which the routed partition meets
with 0.2 ps to spare at SS. The spread of the six partition clock pins is
measured at 5 ps, and 15 ps is given to it. The top's registers are
balanced to the partitions' mean within 20 ps. That balance does not come
from the tree builder alone, which balances the top's registers against the
latest register of each partition's view and whose routed tree spread the
top's leaves over 58 ps at SS: on the layouts of the new top netlist it put
them 38 ps from the partitions' mean. The clock tree stage therefore delays
the partition pins toward the middle of the top's registers, and the ECO
stage raises the top's leaves that come out more than 28 ps under the
latest register once routed and sizes the partition pins' delay again (run
r08).


The budget covers the registers on ``clk`` in the functional mode. The 18
SRAM clock pins are left out, because their views are typical only, and their
setup and hold are timed at sign-off with the SRAMs' 10% derate. The paths
between ``clk`` and the divided ``axi_clk`` are timed at sign-off as paths of
a generated clock, so their skew is covered by setup and hold there. The
project's skew check does not measure the shift and capture modes, in which
the AXI and reference domains' flops join ``clk`` through the clock
multiplexer. Those modes rest on sign-off's setup and hold at 200 MHz.

An earlier split gave 40 ps inside a partition, 20 ps between the pins, 20 ps
to the partitions' mean and the rest to the derate between the levels, on the
premise of a designed trunk from which the top's registers would take their
tree above the nearest partition. Trials of that trunk read more skew than
the tree builder's tree, and partition trees of larger buffers or a looser
slew limit were no shorter (design review, R8 and R10).

9.1 Size
--------

The levels are built with ``WBQ_DEPTH`` of 32, the largest allowed. Their
cell counts are given below (run r08). Placement counts the cells after
global placement, port buffers and repair, taps left out. The clock trees and
hold repair add more later.

=====================================  ==========  ==========  ==========
Cells                                  Partition   Top         Block
=====================================  ==========  ==========  ==========
Estimate                               22,000      13,000      145,000
Synthesis                              18,444      10,385      121,049
After placement                        20,981      19,398      145,284
=====================================  ==========  ==========  ==========

The estimates were made for the planned depth of 16, and the build at 32
still comes out under them at synthesis, by 16% in the partition and 20% in
the top. The top's placed count holds the 6,402 port buffers of the band.
Without them it places 12,996 cells against its 13,000. The whole block
places 145,284 cells against the estimate of about 145,000, with the
partitions under and the top over by about the port buffers.

10 Physical Rules
=================

The product's manufacturability rules are applied by one script over the
stock kit at both levels.

=====================================  ===================  ===================
Rule                                   Partition            Top
=====================================  ===================  ===================
Routing layers                         M1 to M6             M1 to M7
Clock trunk layers above the leaves    M5, M6               M6, M7
Reserved tracks                        one in four on M6    one in four on M7
Padding, cells with 5+ signal pins     one site each side   one site each side
Power                                  straps to M6         M8 and M9
Static IR drop, share of 2% per rail   1.0%                 1.0%
=====================================  ===================  ===================

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 5% OCV, 30 ps of setup uncertainty and 8 ps of hold uncertainty.
The SRAMs have a typical view only, so they carry a 10% derate, and figures
that rest on them are estimates. LVT is the main threshold, and SLVT may be at
most 28% of the cells.

11 RTL Freeze
=============

The RTL is frozen from the commit that adds this section. Later RTL changes
need a reason from a report, a review or a failing test, and are listed with
it in the run records.

The controller's pin order is fixed in ``flow/pins/south_order.txt``, one
port bit a line, west to east, in the order that the controller's integration
uses. The partition's south pins follow it, and each top pin ``mcN_`` lies
directly below its partition pin. The file is not changed after the freeze.
The port band of section 9 was added after the freeze. It moved the partitions
north within the same outline and changed no pin order.

The outline at the freeze is given below. The areas of both levels are goals
of the locked limits (10,605.0 um2 for the partition and 91,519.0 um2 for the
top).

======================  ======================
Item                    Value
======================  ======================
Die                     675.216 um x 135.540 um
Die area                91,518.8 um2
Partition               102.816 um x 103.140 um
Partition pitch         114.480 um
Channels                11.664 um
Port band               5.400 um
Top strip               27.000 um
======================  ======================

12 Release 1.2 Change
=====================

Release 1.2 adds patrol pass completion (section 6.1, and the interface,
section 4.8) to release 1.1, which has been handed to chip integration. The
change is made as a functional ECO on release 1.1's routed top. The
partitions don't change.

12.1 Method
-----------

The RTL, testbench, reference model, constraints and flow scripts of release
1.1 stay as they are, so that ``make`` rebuilds its databases. The RTL change
and the testbench and model change are patches in ``eco/``, which ``make``
applies to a copy in the build folder. The patched RTL is synthesized with the
release's synthesis script, and the ECO stage takes from that netlist the
registers whose next state differs from release 1.1's, and the new ones.
Registers are matched by RTL name, without the cell-type suffix that synthesis
appends, and the stage stops on any patched register left unmatched.

A register whose next state changes (read data, ``irq_pending``, the ``ID``
bits of the AXI read data) is patched at its D pin, so that its output net
keeps its route. The new cone reuses every existing net that carries the same
function, the walker's address compare among them, and only the rest is new
logic. Gates that nothing reads any more are removed. New cells are placed in
free sites next to the logic that they connect to, with every other cell
fixed. New flops are scan flops spread over the top's chains, so that the
longest chain grows least, and are clocked ungated from existing leaf
buffers near the partitions' mean arrival. Only changed nets and the clock
leaves that take new flops are routed again, on M1 to M6, and M7 to M9 stay
as they were. Timing is repaired by sizing and buffers on the changed logic
only.

12.2 Size
---------

The estimate of the added cells is given below. The ECO's own sign-off goal
allows twice that figure.

=======================================  =========
Logic                                    Cells
=======================================  =========
Pass-end flops and their AND, 6 walkers  12
``PAT_DONE`` flops and next state        24
``IRQ_ENABLE[2]`` flop and its load      4
``irq_pending`` next state               4
Read data of bits [5:0]                  25
``ID`` revision bits                     3
Buffers for timing and hold              20
Total                                    about 92
=======================================  =========


13 Release 2.0: 1.1 GHz Grade
=============================

The next server part pairs the controller with DDR5-8800, whose subchannel
peak is 35.2 GB/s. At one half-line a cycle the engine must run at 1.1 GHz
for it, so release 2.0 is a speed grade of release 1.2 with a 909 ps core
clock. Both levels are laid out again from release 1.2's function, with RTL
changes for timing, in release 1.2's outlines and pin places, so that the
chip's floorplan takes the grade unchanged. Release 1.2 stays the 1.0 GHz
part and is rebuilt from its own commit. The grade's databases are also
signed off against the 1.0 GHz limits, so the grade serves as the 1.0 GHz
part as well.

13.1 Clocks and Budgets
-----------------------

The clocks of the grade are given below. Shift and capture keep the
tester's rate.

=================  ==============  ==============
Clock              Release 1.2     Grade
=================  ==============  ==============
``clk``            1,000 ps        909 ps
``axi_clk``        2,000 ps        1,818 ps
``ref_clk``        10 ns           10 ns
Shift, capture     5 ns            5 ns
=================  ==============  ==============

The external delays are the controller's and the host's own and do not
shrink with the grade, so every port budget is held in absolute time: 350
ps for the controller interfaces, 400 ps for the snoop input and 1.0 ns at
the ``axi_clk_out`` pin for AXI4-Lite and ``irq``. A controller input
therefore has 559 ps to its port register, where it had 650, and an AXI
input 818 ps. The partition's north ports, which the top registers on both
sides, give the top 60% of the period (545 ps). The synchronizers' maximum
delay is one core period (909 ps). The constraints take the period from
``CLK_PERIOD_PS`` and default to 909 ps, and the 1.0 GHz configurations set
it to 1000.

A core edge falls 1 ps before every reference edge at 909 ps (eleven core
cycles are 9,999 ps). The reference domain's three flops (the toggle and the
reset synchronizer's two stages) take nothing from the core and bus domains
but their scan inputs, which ``scan_en`` holds unused in the functional
mode, so the functional mode cuts ``clk`` and ``axi_clk`` to ``ref_clk``.
The paths from ``ref_clk`` into the core keep their bound.

Uncertainty (30 ps setup, 8 ps hold), 5% OCV, the SRAMs' 10% derate and the
skew limit of 100 ps are unchanged. A register-to-register path at SS has
about 800 ps of logic and wire after clock-to-output, setup and
uncertainty, against about 890 ps at 1.0 GHz.

13.2 Function
-------------

The grade has release 1.2's function exactly, cycle for cycle at every
port. Everything that the testbench measures stays: the three latencies of
the testbench notes, the reset table, the offer timing, ``PAT_DONE`` two
cycles after a pass-ending offer, ``ID`` revision 2, and the read-return
latency of 5 cycles. No register stage that a port sees is added. Every
event, enqueue, write-back and snoop window keeps its cycle, the snoop still
resolves against every queue entry in the cycle after its port register,
and ``WBQ_DEPTH`` stays 32. Long paths are therefore cut by computing a
result one step ahead from next-state values, or by moving an existing
stage boundary. A value computed ahead takes register writes in the cycle
in which they land.

The sustained workload prints its figure in bytes per cycle, so the grade's
throughput is that figure divided by the period. At one half-line a cycle
the figure is 32.0, which gives 35.2 GB/s at 909 ps.

13.3 RTL Changes for 909 ps
---------------------------

Release 1.2's RTL laid out at 909 ps met the period within 5% at both levels
and flat before any change (run r10), with its thinnest margins on the paths
below. Each is cut at its cause, and none adds a cycle at a port.

=================================  ==============================================  ==================
Path (run r10)                     Change                                          Registers added
=================================  ==============================================  ==================
Rank and device counters into      Two registered flags a counter say that an      40
the event buffer (``u_cnt_flop``   increment in the next cycle reaches the
to ``u_evt_fifo``, 19 levels)      threshold, without and with a decay tick in
                                   that cycle. They are computed from the next
                                   count and the next threshold (the register's
                                   write data in its landing cycle), so the event
                                   needs only the flag, the increment and the
                                   count write of its own cycle.
Counter SRAMs' read-modify-write   The two updates ahead of a read on the same     none (about 55
(``u_cnt_row``, ``u_cnt_bank``,    entry, the one being calculated and the one     fewer)
17 to 19 levels)                   being written, are forwarded as the read data
                                   is registered at the fetch stage, so the
                                   calculation starts from a register and the
                                   last result register goes.
Decoder P3 (16 levels into the     The repair enables, the mask with S0 and the    32
corrected data)                    XOR into the data move into P4 before its
                                   output register. P3 registers the raw data
                                   and S0, and keeps the half verdict, so the
                                   verdict, enqueue and snoop window keep their
                                   cycles. P2 is unchanged.
Walker end compare into the next   The end flag is a register computed for the     3 a walker
address (``u_walker``, 22 to 27    address that the walker loads next, against
levels)                            START, END and the enable as the write of the
                                   same cycle leaves them. The step adds three
                                   short groups with two registered carries.
=================================  ==============================================  ==================

A narrower P2 register (a 4-bit code a codeword in place of 6 bits) placed
P2 and P3 at +164 and +185 ps but could not be proved equal to release 1.2,
and is not used. The threshold write's decode is repeated in the counters'
unit beside the register slave, so it must follow any change of the
register map. Every change is proved equal to release 1.2's unit, runs the
testbench at 909 ps and the lockstep comparison with release 1.2's RTL
(section 13.2), and its results are given in the run records. The
equivalence checker proves the decoder and walker changes and ends
undecided on both counter changes, which are proved instead by k-induction
(``make retime-induct``), the SRAM counter with its SRAM reduced to one
tracked word at a free address.

13.4 Clock Tree and Skew
------------------------

The trees of both levels are built as in section 9, and the skew classes
are derived again for 909 ps by the type of register pair. The whole
budget of 100 ps across the hierarchy is unchanged. The sign-off command
also holds every register on a port path within 5% of the period of the
mean arrival, 45.5 ps at 909 ps, which a partition class of 65 ps meets,
because a partition's registers lie within half of it of their mean.

=====================================  ======  ==========================================
Pair type                              Budget  Derivation
=====================================  ======  ==========================================
Two registers in one partition         65 ps   tree builder's spread before routing
                                               (about 25 ps), routing (20 ps), 5% derate
                                               on both unshared paths of up to 200 ps
                                               from the pin (20 ps)
Spread of the partition clock pins     15 ps   one size step of each pin's last delay
                                               stage and the trunk's wire to the pins
                                               (1 to 9 ps measured on the grade)
Top registers to partitions' mean      30 ps   half the spread of the top's registers
                                               after the leaf balancing (36 to 40 ps),
                                               one size step in centring the
                                               partitions (5 ps) and the difference of
                                               the flow's extraction (6 ps)
Registers in two partitions            --      pins 15 + two half-spreads 65 + derate
                                               on both unshared trunk paths of about
                                               190 ps (19) = 99 ps, within 100 ps
A top and a partition register         --      30 + 32.5 + derate on both unshared
                                               paths (about 19) = 81.5 ps
=====================================  ======  ==========================================

Each class is checked at SS, TT and FF and must be met with 5 ps to spare.
The last two types are covered by the whole budget, which the check also
measures. The classes of release 1.2 (50, 15 and 20 ps) were met by 0.2 ps
inside a partition and by 2.6 ps at the top's registers at SS, and are not
carried.

13.5 Power and IR Drop
----------------------

Static IR drop is measured on the 1.1 GHz workload, the sustained run at
909 ps, with the SRAM powers of section 10 scaled by the frequency: 4.4,
2.2 and 1.1 mW for the 64x256, 256x32 and 64x21 SRAMs. Each level keeps its
1.0% share of the 2% per rail. The power grid is release 1.2's at both
levels.

13.6 Size
---------

The partition keeps release 1.2's outline (102.816 um by 103.140 um), so its
starting utilization is counted on the grade's own scan-mapped netlist in
that outline and must stay within the floorplan check's 1.0 point of 52%.
Release 1.2 starts at 51.8%. A whole register rank across the decoder
(about 360 scan flops, 130 um2) would not fit, which is a second reason to
add none. The synthesis figures of the grade are given below against the
specification's estimates and the ceilings of the limits.

===================================  ================  ================  ================
Figure                               Release 1.2 RTL   Grade RTL         Plan (ceiling)
                                     at 909 ps
===================================  ================  ================  ================
Partition cells at synthesis         18,768            18,634            22,000 (44,000)
Partition registers                  5,240             5,256             --
Partition cell area                  4,827.5 um2       4,835.2 um2       --
Partition starting utilization       52.1%             52.2%             52% +- 1.0
Top's own cells at synthesis         10,359            12,115            13,000 (26,000)
Top's own cell area                  1,662.5 um2       1,830.8 um2       --
===================================  ================  ================  ================

The walker's balanced compares account for the top's growth. The SRAM
counters' forwarding removed about 55 flops and paid for most of the
counters' flags.

13.7 RTL Freeze of the Grade
----------------------------

The grade's RTL is frozen from the commit that adds this section. Placed
timing at SS, with ideal clocks and placement parasitics, met the period
within 5% (WNS at or above -45 ps) at both levels and flat before the
freeze, as given below. Later RTL changes follow the rule of section 11.

==========  ===========================  ===========================
Level       Release 1.2 RTL (run r10)    Frozen grade RTL (run r12)
==========  ===========================  ===========================
scrb_subch  +17.0 ps, 82 endpoints       +35.4 ps, 2 endpoints
            within 45 ps                 within 45 ps
scrb_top    +29.2 ps, 16 endpoints       +78.1 ps, none within 45 ps
Flat        +17.0 ps                     +35.4 ps
==========  ===========================  ===========================

14 Release 2.1: Power Recovery and Spare Cells
==============================================

Release 2.1 is the next base-layer release of the 1.1 GHz grade. It lowers
the sustained-workload power of both levels at 909 ps by at least 5%, and
puts spare cells into both levels, so that a fix found in the chip's
validation can be made in metal only. Function, outlines, pins, pin order,
layers, rules and power grid are release 2.0's, so the chip's floorplan
takes it unchanged. It is signed off in the same four configurations.
Release 2.0 stays buildable from its own commit, and is judged against the
limits that its commit carries, which have no power goal.

14.1 Power Goals
----------------

Release 2.0 draws 24.70 mW a partition and 152.14 mW for the top with its
six partitions, on the sustained workload at 909 ps (run r12). The goals
are 5% lower: 23.46 mW and 144.5 mW. The top's goal is six partitions at
their goal and the top's own 3.93 mW brought to 3.74 mW, so a lever that
acts in the partition serves both levels six times over at the top.

The breakdown of release 2.0 (Run r14: Power Baseline of Release 2.0) is
summarized below for the partition, in mW.

=============================================  ==========
Line of the breakdown                          Partition
=============================================  ==========
SRAMs, limits' fixed powers (4.4, 2.2, 1.1)    7.70
SRAMs, their own Liberty power                 9.31
Decoder                                        4.28
Clock tree (347 cells, 90 clock gates)         1.55
Write-back queue                               1.17
Counters and management                        0.58
Patrol buffer, reset                           0.11
Total                                          24.70
=============================================  ==========

The SRAM models draw 1.345 pJ on each clock edge, rise and fall, whether or
not chip enable is high, which is 2.97 mW a macro at 909 ps and 99.6% of
their own power. On the workload chip enable is high in 33.2% of the cycles
for both counter SRAMs and 41.0% for the write-back queue's, so 5.72 mW of
the partition's power is clock energy of SRAMs that do nothing in that
cycle. The standard cells' leakage is 0.026 mW, and the 0.39 mW of SRAM
leakage is fixed by their Liberty, so a threshold swap is not a lever here.
Note that a real macro's energy with chip enable low differs from the
model's, so the saving below is what the kit's model counts.

14.2 Levers
-----------

The levers are listed below in the order of their estimated yield, each
with the line of the breakdown that gives it, its estimate at the partition
and what was done. The first reaches both goals with about four times the
margin needed, so the others were estimated and not made in this release:
each would add RTL or sizing changes, with their own proofs and timing risk,
for at most 0.8 mW.

===========================================  ===============  ================================
Lever                                        Estimate         Result
===========================================  ===============  ================================
SRAM clocks gated by the chip enable         5.72 mW          5.53 mW at the partition
                                                              (24.70 to 19.17 mW, run r15)
Registers clocked while their value holds    up to 0.43 mW    not made
(311 registers, write-back queue pointers,
patrol buffer, counter flags)
Clock tree after the gates                   part of 0.80 mW  not made
Cell sizes (hold buffers 0.79 mW)            part of 0.79 mW  not made
Thresholds, LVT to RVT                       under 0.03 mW    not a lever (leakage)
Data toggling into unused logic              up to 0.43 mW    not made
===========================================  ===============  ================================

Each SRAM wrapper's clock passes through a clock gate of its own
(``u_gate_ram`` in each counter, ``u_gate_sram`` in the write-back queue),
enabled by the chip enable of the same cycle and forced on by ``scan_en``.
An SRAM does nothing on an edge with chip enable low, so the function is
unchanged. Each gate is proved as an enable, and the SRAM counter is proved
equal to release 1.2's at full size (``make retime-induct``). The clock tree
stage keeps feeding the SRAMs at the registers' level: the gate, sized to
ICGx4, takes the tree's feed where the SRAM's own buffer did in release
2.0.

14.3 Spare Cells
----------------

Spare clusters stand among each level's registers, so that every register
has a cluster within 20 um. The clusters are placed after global placement
by ``flow/spares.tcl``, which groups the placed registers by k-means from
the level's count, adds a cluster while a register lies beyond 17 um of
every centre (legalization later moves registers by up to 2.7 um), and puts
each cluster into the nearest 5.4 um window with free rows. The figures
are given below.

=================================  ==================  ==================
Figure                             Partition           Top
=================================  ==================  ==================
Clusters                           16                  21
Cells                              208                 273
Cell area                          25.2 um2            33.1 um2
Farthest register from a cluster   16.5 um             18.6 um
95% of registers within            12.3 um             12.2 um
=================================  ==================  ==================

Each cluster holds the cells below. ASAP7 has no 2:1 multiplexer, so the
AO22 with one of the inverters gives that function.

=======================  =====  ==========================================
Cell                     Count  Use
=======================  =====  ==========================================
NAND2x1_ASAP7_75t_R      2      gates
NOR2x1_ASAP7_75t_R       1
XOR2x1_ASAP7_75t_R       1
XNOR2x1_ASAP7_75t_R      1
INVx2_ASAP7_75t_R        2      inverters, one for the AO22 as a multiplexer
BUFx2_ASAP7_75t_R        1      buffer
AOI21x1_ASAP7_75t_R      1
OAI21x1_ASAP7_75t_R      1
AO22x1_ASAP7_75t_R       1      2:1 multiplexer with an inverter
SDFHx1_ASAP7_75t_R       1      scan flop
TIELOx1_ASAP7_75t_R      1      holds every spare input low
=======================  =====  ==========================================

Every spare input is tied to its cluster's tie cell, and every output is
left open. The spare gates, tie cells and tie nets are dont_touch. The
spare flops are not, because a dont_touch flop stops the tree builder. They
take ``clk`` before the tree is built, so each ends on an ungated leaf, are
stitched into the level's chains by place like every other scan flop, and
are kept out of sizing and removal by a list that every repair stage checks
before it writes its database. A flop used by a later fix then needs no new
clock wire and stays tested. The AO22 and the flop have five or more signal
pins and get the rule's padding (32 spares in the partition and 42 at the
top). The partition's starting utilization in release 1.2's outline, spares
included, is 52.6%, within the floorplan check's 1.0 point of 52%. The
spares' clock and leakage are counted in the power figures below.

The partition's eight chains grow from 657 to 659 flops, and the top's own
four chains from 865, 866, 865 and 865 to 871, 869, 872 and 870 flops. The hand-off lists every
spare (instance, cell, place, tie net, chain and position) in
``LEVEL_spares.tsv``.

14.4 Results and Margins
------------------------

Release 2.1's figures (run r15) are given below against release 2.0's
(run r12), at 909 ps unless stated. Both power goals are met, and every
margin that section 13 sets still holds: setup and hold at both periods in
every mode, the skew classes with 5 ps to spare at SS, TT and FF, the IR
shares and the port budgets.

=======================================  ====================  ====================
Figure                                   Release 2.0           Release 2.1
=======================================  ====================  ====================
Partition power                          24.70 mW              19.17 mW
Top power with six partitions            152.14 mW             118.98 mW
Partition power at 1.0 GHz               22.51 mW              17.48 mW
Top power at 1.0 GHz                     138.64 mW             108.46 mW
Partition setup, hold at SS              +32.2, +5.1 ps        +25.1, +7.0 ps
Top setup, hold                          +36.1, +2.4 ps        +4.1, +7.5 ps
Flat setup at SS, hold at FF             +21.6, +5.0 ps        +8.9, +7.9 ps
Skew classes at SS                       46.8, 4.0, 20.1 ps    50.7, 6.9, 16.2 ps
Skew classes at FF                       28.5, 8.6, 16.6 ps    30.9, 7.4, 12.0 ps
Static IR drop, partition and top        0.82%, 0.74%          0.90%, 0.62%
Partition starting utilization           52.2%                 52.6%
=======================================  ====================  ====================

Two margins became thinner, although both are met. The top's setup at
909 ps is +4.1 ps on the snoop ports into each partition's S0 gate register,
because synthesis now builds the partition's 34-bit compare two cells
deeper, so the partition's view asks about 209 ps of setup at ``snp_addr``
at SS instead of about 104 ps. The partition's IR drop is 0.90% of its 1.0%
share.

The spares' and the SRAM gates' own power is counted in these figures.
The sizing of the partition clock pins' last delay stages is evened at SS
and FF together on the routed top, because the spares moved the pins'
spread at FF to 11.2 ps, over its class's 10 ps with the spare, when the
stages were sized at SS alone.
