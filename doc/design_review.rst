.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings and their covering tests
.. ----------------------------------------------------------------------------

==============================
Friarbird-SCRB Design Review
==============================

1 Findings
==========

The plan was reviewed by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across the boundary and the
corners, the clock and power plans, and the design's own hazards. Each finding
below names its failing case, its severity, the fix, and the testbench run
(``+test=NAME``) or layout run that covers it. Rows R21 to R23 are the
findings on the 1.1 GHz grade, and rows T1 to T4 are its RTL changes for
timing, each with the path of the report that asked for it. Rows R24 to R26
are the findings on release 2.1, and row P1 is its change for power, with
the line of the power breakdown that asked for it. Rows R27 to R35 are the
findings on revision 3 made in metal only, and rows R36 to R40 the findings
on revision 3's mends and on release 2.2 laid out again.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Halves paired by a fixed one-cycle hold. A first half naming device 3,
       an idle cycle, then a second half naming device 5 reads as corrected
       device 5, and the miscorrected line is written back. A second half
       after a reset pairs with reset-state locators.
     - First-half record loaded by any accepted first half and consumed by
       the next accepted second half after any gap. A second half without a
       record is uncorrectable and never enqueued.
     - ``gaps``, ``errors``, pipeline model
   * - R2
     - high
     - Snoop that hits only the first half. A host write in the cycle of the
       first half kills P0, the second half is in no compared stage, and the
       line is enqueued and later overwrites the host write.
     - The first-half record is compared with S0, and its kill bit joins the
       second half's enqueue decision.
     - ``snoop``, pipeline model
   * - R3
     - high
     - Committed write-back loses its second half when a later snoop drops
       the line, so the controller waits for a second half that never comes.
     - A committed line is out of the snoop's reach. S0 gates only a first
       half. Both halves are read before the first is shown.
     - ``snoop``, message model
   * - R4
     - medium
     - Counter SRAM ports saturated by a failing device, so a register read of
       a bank counter never finishes or an event is lost uncounted.
     - Register access and refresh always win. A two-entry merging buffer
       holds displaced events, and overflow is counted.
     - ``counters``
   * - R5
     - high
     - The divider held by the AXI reset stops ``axi_clk``, so the AXI
       domain's synchronous resets never act and ``irq`` stays unknown.
     - The divider is never stopped by an AXI reset and takes a known phase
       in a core reset. The AXI reset's minimum length is in ``axi_clk``
       cycles.
     - ``resets``, ``resets_bus``, four-state check (``checks-fourstate``)
   * - R6
     - medium
     - Counter SRAMs never cleared, so the first event after a reset reads a
       random count.
     - Clearing sweep after every core reset, with events dropped and
       counted. SRAM models with plain writes.
     - ``counters``, ``resets_bus`` (random start), gate-level runs from
       random starts
   * - R7
     - medium
     - Core reset released in the top before the partitions, so a register
       write in the first cycles after reset is lost.
     - The top's core logic is released from the same pipeline stage as the
       partitions. SLVERR for core-backed addresses during a core reset.
     - ``resets_bus``, ``resets``
   * - R8
     - high
     - The skew split leaves no share for the derate between levels, about
       112 ps against 100.
     - The top's registers take their tree from the trunk node above the
       nearest partition. Split 40, 20 and 20 ps, the rest for the derate.
       Not built: trials of such a trunk read 184.5 and 104.2 ps at SS
       against the stock tree's 91.1 ps (Run r05, section 9), and partition
       trees of larger buffers or a looser slew limit were no shorter (Run
       r06, section 4). Closed by R10.
     - Skew check across the hierarchy (``checks-skew``)
   * - R9
     - medium
     - The first floorplan was undersized. With scan flops, padding and SRAMs
       counted, 90 by 90 um started at about 63%.
     - Utilization counts cells, taps and SRAMs of the scan-mapped netlist.
       The partition is sized from the first scan-mapped synthesis.
     - Floorplan check in CI, first placement run record
   * - R10
     - high
     - The split of R8 was re-derived from the measured insertion delays and
       reviewed twice on the requirements and the plan alone. The first
       review rejected it: the shares did not add up for any one pair, the
       derate share between the levels could not hold, and the claim for
       every corner had no figures. The second review, of the window
       derivation now in the specification, section 9, accepted it with
       changes.
     - The limit is shown by the window of derated arrivals (95.9, 69.8 and
       56.9 ps without credit), and three classes are budgeted 50, 15 and
       20 ps. The second review's changes were made: the classes' pairs and
       arrivals are defined, the derate rule reworded, and the SRAM pins,
       the divided clock and the shift mode placed outside the budget with
       their reasons. Left open from it: 0.9 ps of margin inside a
       partition at SS, coupling from chip nets on reserved tracks beside
       the trunks, the forwarded clock's delay buffers, and a designed
       trunk in place of the tree builder's balancing.
     - ``checks-skew`` at SS, TT and FF (Run r06)
   * - R11
     - high
     - Output hold at the forwarded clock's pin. The delay cells in front of
       the ``axi_clk_out`` port buffer, added for its test-mode hold as a
       data output, put the pin edge after the AXI registers' edge, so AXI
       outputs with a short clock-to-pin path change before the forwarded
       edge (-8.1 ps at FF on ``s_axi_rdata[8]``).
     - The AXI outputs and ``irq`` get hold delay against the pin edge, with
       50 ps to spare in the clock tree stage, and their setup is timed at
       the pin as well. The test-mode hold of ``axi_clk_out`` is kept, and
       the port stays timed as data in shift and capture.
     - Top sign-off slack, ``output_hold/func`` at SS, TT and FF (Run r08)
   * - R12
     - high
     - Budgets that hold at one load. Each fF of chip load on
       ``axi_clk_out`` delays the reference edge of 121 AXI and ``irq``
       checks.
     - The port buffer is a BUFx8, which moves the pin edge by 0.4 to 0.9 ps
       per fF. The constraints put 20 fF on the pin with a transition limit
       of 50 ps, and the integration notes publish both as the limits at
       which the block is signed off.
     - Top sign-off at 20 fF, integration notes, section 5 (Run r08)
   * - R13
     - high
     - The chip can't place the master's edge. The top's model has no arc
       from ``clk`` to ``axi_clk_out``, so a chip run that starts the
       master's clock at the block's ``clk`` pin is 236 to 382 ps early.
     - The functional model has a ``clk`` to ``axi_clk_out`` arc, through
       which a clock generated on the pin takes its latency. The AXI and
       ``irq`` arcs stay related to ``clk``, and the integration notes give
       the chip's constraints that time them against the forwarded clock.
     - Hand-off read-back at SS, TT and FF in all three modes (Run r08)
   * - R14
     - medium
     - Reset exceptions untrue in capture. The tester drives the resets in
       step with ``clk``, so the shift mode's cut hold and 1 ns bound on
       the reset ports don't hold.
     - The capture constraints time the reset ports against ``clk`` at the
       scan budget with hold, and the flow repairs their hold in that mode.
       The protocol is stated in the specification, section 8.1.
     - Top capture-mode sign-off (Run r08)
   * - R15
     - medium
     - ``scan_en`` timed in no mode, so its paths to about 35,000 scan
       enable and clock-gate test enable pins are never checked.
     - Capture holds only ``test_mode`` by case analysis and times
       ``scan_en`` as an input on ``clk``. The partition has a capture mode
       of its own, and its views keep the ``scan_en`` arcs for the top. The
       path from ``scan_en`` through each scan output's gate has two
       periods, which the scan shift testbench asserts.
     - Capture-mode sign-off at both levels, ``checks-scan`` and its bad
       input (Run r08)
   * - R16
     - high
     - A copied pass-end cone loads the walkers' worst paths. A second
       34-bit compare beside the register file would branch each of the 68
       address flop outputs by 10 to 20 fF, or +25 to +80 ps at SS on paths
       with +46.1 ps of slack.
     - The pass end is registered in one flop beside each walker, which
       sets ``PAT_DONE`` a cycle later. The release's layout has no net with
       the whole compare's function, so the top of the compare is copied
       beside each walker and reads the compare's existing intermediate
       nets. The ECO repairs the changed logic towards 35 ps of setup.
     - Run r09: the worst walker path falls from +36.9 to +31.9 ps, ECO
       sign-off setup at SS (Run r09, section 3)
   * - R17
     - high
     - Frozen M6 contradicts the routing. Read-data nets routed again on M1
       to M5 lose their M6 wire, and a ``layers`` check on M6 fails.
     - ``layers`` keeps M7 to M9. Changed nets route on M2 to M6, in a
       session of their own in which every other net is held, and are
       spliced back. Read data is patched at the D pins, so its buses keep
       their routes. No net with wire on M7 takes or loses a pin.
     - ECO sign-off ``frozen`` (layers M7 to M9 and placement), the rules
       report (Run r09)
   * - R18
     - medium
     - A range changed while the walker runs sets ``PAT_DONE`` for a range
       that was never read, before or after firmware's clear.
     - The interface specification, section 4.8, gives the sequence for a
       new range and the outcome without it.
     - Testbench run ``pass_done``, with the sequence and without it,
       against the reference model
   * - R19
     - medium
     - Register names differ across netlists by the cell-type suffix, so the
       ID revision renames ``s_axi_rdata[1]``, and an ECO that matches full
       names finds no partner or adds a second flop.
     - Registers are matched by RTL name without the suffix, and the patch
       stops on any register of the patched netlist left unmatched.
     - ``make eco-bad`` (the patch stops), ECO sign-off ``equiv`` and
       ``rtl``, testbench read of ``ID`` and its bad input
   * - R20
     - medium
     - Scan patterns of release 1.1 break. New flops stitched into one top
       chain lengthen it, so every pattern unloads out of step.
     - The 13 new flops are spread over the four top chains, shortest
       first (860, 861, 861 and 861 flops), the hand-off carries the new
       chain order, and the integration notes say that the chip's patterns
       must be generated again from the ECO'd netlist.
     - ``checks-scan`` on the ECO'd netlist, integration notes, section 11
   * - R21
     - high
     - A decoder stage does not fit the outline. Starting utilization is
       51.8% against the floorplan check's 53.0%, about 118 um2 of the
       partition core, and one register rank across P2 or P3 holds about 357
       scan flops (130 um2).
     - No register stage is added. The grade's changes and its synthesis at
       909 ps are counted against the 1.2 points, and P3's correction moves
       into P4's existing boundary (the specification, section 13.3).
     - Floorplan check on the grade's scan-mapped netlist (52.2% at the
       start), Run r10 (baseline at 909 ps, 52.1% in the kept outline)
   * - R22
     - high
     - Added stages move port-visible cycles. A register after the counter's
       threshold compare delays the event by one cycle, and a decoder stage
       moves the verdict, enqueue, ``wb_valid`` and the snoop window.
     - Every event, enqueue and snoop cycle is kept. The counter path is cut
       by flags computed from next-state values, and a lockstep comparison of
       every port between release 1.2's RTL and the grade's stands beside the
       testbench.
     - Testbench at 909 ps (twelve runs), ``make lockstep`` (16 runs, with
       threshold and snoop writes in their landing cycles) and
       ``make lockstep-bad`` (``irq`` a cycle late fails)
   * - R23
     - high
     - A walker compare computed ahead misses a range write. With START 0
       and END 0x1000, firmware writes END 0x800 as the walker is about to
       offer 0x800; a flag computed against the old END ends the pass a step
       late.
     - The end flag is computed from the next address and from START, END
       and enable as the write of the same cycle leaves them.
     - ``make lockstep`` (the case on all six walkers and END, START and
       CTRL writes around every offer), walker equivalence proof
   * - T1
     - medium
     - Run r10, partition placement: the rank and device counters into the
       event buffer (``u_cnt_flop.g_count[*].value`` to
       ``u_evt_fifo.entry0/1``, 19 levels) were the partition's worst
       class, +17.0 ps over 72 endpoints at 909 ps.
     - Registered flags computed from the next count and the next threshold
       say that the next increment reaches the threshold, without and with a
       decay tick (the specification, section 13.3).
     - Testbench ``counters`` and ``decay``, ``make lockstep`` (threshold
       writes around the reaching increment); equivalence undecided, proved
       by induction against release 1.2 (``make retime-induct``)
   * - T2
     - medium
     - Run r10, partition placement: the counter SRAMs' read-modify-write
       (``u_cnt_row`` and ``u_cnt_bank`` calculation into ``write_result``,
       17 to 19 levels) at +27.7 and +43.1 ps, after the SRAM's derated
       clock-to-output.
     - The updates ahead of a read on the same entry are forwarded into the
       registered read data at the fetch stage.
     - Testbench ``counters`` and ``decay``, ``make lockstep`` (bank and row
       threshold writes around the entry's fetch); equivalence undecided,
       proved by induction against release 1.2 in both configurations at
       full size with one tracked SRAM word (``make retime-induct``)
   * - T3
     - low
     - Run r10, partition placement: decoder P3 into the corrected data
       (``u_dec.p2_verdict`` to ``u_dec.p3_data``, 16 levels), the deepest
       stage of the five.
     - The correction moves from P3 into P4 before its output register, and
       P3 keeps the half verdict.
     - Testbench ``errors`` and ``snoop``, ``make lockstep``,
       ``make retime-proved`` (decoder proof and its bad copy)
   * - T4
     - medium
     - Run r10, top: the walker's end-address compare into its next address
       (``u_walker.end_addr`` or ``walk_addr`` to ``walk_addr``, 22 to 27
       levels), the top's worst register path after routing.
     - A registered end flag computed from the next address and from START,
       END and the enable as the write of the same cycle leaves them, and two
       registered step carries.
     - Testbench ``gaps,pass_resets`` and ``errlog,pass_done``,
       ``make lockstep`` (R23 on all six walkers), ``make retime-proved``
       (walker proof and its bad copy)
   * - R24
     - high
     - Power goals added to the grade's limits make release 2.0, rebuilt
       from its commit, fail them (24.70 and 152.14 mW against 23.46 and
       144.5 mW), and its committed limits no longer equal the newer ones.
     - Each release commit carries the limits that it was signed off
       against, and a rebuild of release 2.0 is judged against those. The
       1.0 GHz limits are unchanged.
     - Run r13 (release 2.0's runs), README (earlier releases)
   * - R25
     - high
     - Spare flops made dont_touch stop the clock tree builder at both
       levels, because the spares are added after global placement, before
       the tree.
     - Only the spare gates and tie cells are dont_touch. The spare flops
       take ``clk`` before the tree is built, are stitched into the chains,
       and a list keeps them out of sizing and removal (the specification,
       section 14.3).
     - Clock tree stage of both levels with the spares in,
       ``make check-spares`` (each flop on a chain and on an ungated leaf),
       ``checks-scan`` through every chain, run r15
   * - R26
     - high
     - Sizing recovery on the routed database reroutes the resized cells'
       nets and moves the clock trunks, about 1 ps at a partition pin
       against 1.4 ps left in the pin-spread class at FF and a top hold of
       +2.4 ps.
     - No sizing for power on the routed database. The one lever taken acts
       in the RTL, and the skew classes and hold are measured again at SS,
       TT and FF after it.
     - Run r15 (skew classes and flat hold), sign-off in all four
       configurations
   * - P1
     - medium
     - Run r14, the partition's power breakdown: the three SRAMs draw
       1.345 pJ on every clock edge whether or not chip enable is high
       (9.31 mW of the partition's 24.70 mW), and chip enable is low on
       67%, 67% and 59% of the edges of the sustained workload (5.72 mW).
     - A clock gate in front of each SRAM, enabled by the SRAM's own chip
       enable and forced on by ``scan_en``. The clock tree feeds the gate
       where it fed the SRAM.
     - Testbench at both levels, ``make lockstep``, gate proofs and the
       SRAM counter's proof against release 1.2 (``make retime-induct``),
       run r15
   * - R27
     - high
     - A monitor that reads ``LINES_CLEAN`` and clears it by a write loses
       every increment between the two, at least six lines a sample under
       the sustained workload, and cannot skip the clear, because the count
       saturates after about 7.8 s. A clear meeting an increment of the same
       cycle drops the increment as well.
     - A read-to-clear copy of each statistic at offset 0x800 above it, and
       a clear that keeps the increment of its own cycle, reset first (the
       specification, section 15.2). Only statistics 6 and 7 can rise by
       more than 1, so the others keep bit 0 of the increment.
     - ``make stats-unit`` (the unit proved by induction from a free state,
       saturation and reset included) and ``make stats-unit-bad``; the
       testbench's runs ``stats_clear`` (every statistic cleared by a write
       and by a copy read in the cycle of each increment it can take) and
       ``stats_total`` (exact totals sampled by copy reads), ``make rev3-bad``
   * - R28
     - high
     - A hold that only stops new offers still lets the two offers of a
       partition's buffer and the raised offer issue, three reads a
       subchannel, and no register shows when they are gone.
     - ``PAT_HOLD`` withholds every walker's offer from its partition and
       keeps the walker's place, and partition ``STATUS[2]`` shows an offer
       still held (the specification, sections 15.3 and 15.4).
     - The testbench's run ``pat_hold`` (the hold set and cleared in every
       phase of the offer and the interval, across a pass end, an enable
       write and both resets, every offer compared in every cycle,
       ``STATUS[2]`` against the offers held), ``make rev3-bad``; its
       latencies were measured on the RTL only
   * - R29
     - high
     - The lockstep comparison with release 1.2 and the spare check fail by
       design on the ECO'd databases: revision 3 changes ``ID``, ``CTRL[1]``
       and ``STATUS[2]``, and used spares leave their tie nets.
     - ``make eco-lockstep`` leaves those fields and the new offsets out on
       both sides and keeps ``CTRL[1]`` at 0, and the spare check judges used
       spares against the edit list, every other spare as before.
     - ``make eco-lockstep`` and ``make eco-lockstep-bad`` (revision field
       compared), the spare check of the ECO'd levels and ``make
       eco-spares-bad`` (one used spare left out of the edit list)
   * - R30
     - high
     - A spare gate in series with a tight path can break setup beyond what
       metal can mend.
     - The slack at every point that an edit touches is read before the edit
       and after routing (``scripts/eco_slack.tcl``), and the read-back of
       ``CTRL[1]`` goes into the branch of bit 1's top-register terms, which
       the late state path does not pass (176 ps before, 114 ps after).
     - Run r17 (slack table before and after), sign-off of the ECO
       configurations
   * - R31
     - high
     - Run r17, first partition trial. Spares chosen nearest first put the
       statistics' gates in clusters 50 to 80 um away, since each cluster
       has one OAI21 and one AO22, and a chain of x1 spares lost up to
       580 ps at SS.
     - The statistics' gates are placed by hand, two bits a cluster in the
       six clusters within 28 um, one gate in the late path of each bit,
       tightest slack nearest, the reset through a local inverter.
     - Run r17 (partition slack table, sign-off at 909 ps)
   * - R32
     - high
     - Run r17, top trial. A PAT_HOLD flop in the register file cannot gate
       walk_valid at partitions up to 300 um away in time (-642 ps), and the
       partition view script times a database on its parasitics only when it
       is named ``16_fill.odb`` (every ECO'd view asked 165 ps more setup).
     - Each lane takes PAT_HOLD through a spare flop beside its partition,
       one cycle late (the interface, section 4.9), and the ECO's final
       database is read by that name.
     - Run r17 (top slack table)
   * - R33
     - high
     - Run r17, top trial. Seven lane nets that the gates cut are routed on
       M6 and M7 over the partitions, which the ECO must keep.
     - A routed net may lose a pin and is then cut back below M6 to the rest
       of its wiring, with its shapes on V5 and above kept, and never gains
       one (``scripts/def_trim.py``). Lanes 4 and 5 are cut at the input of
       their last buffer, because the M6 wire drops onto the pin.
     - ``frozen`` in the top's ECO sign-off, ``scripts/eco_faults.py``
       (dead ends allowed on the cut nets only)
   * - R34
     - medium
     - Run r17, recorded runs. The 1.0 GHz top's configuration named no
       partition run, and with both partition runs on the same GDS the
       sign-off command counted each partition with the 909 ps run's
       19.17 mW (118.66 mW for the top in place of 108.50 mW).
     - ``signoff/scrb_top_eco.toml`` names the 1.0 GHz partition run, as
       the 909 ps configuration names its own.
     - Run r17 (``power`` of both tops run again), release run
   * - R35
     - medium
     - Run r17, lockstep of revision 3. The wrapper keeps ``PAT_HOLD`` at 0
       in both copies, so the revision 3 testbench's read-back of
       ``CTRL[1]`` and its run ``pat_hold`` fail there.
     - The wrapper returns the written bit in reads of ``CTRL`` and leaves
       ``pat_hold`` out of its runs; the hold is checked by the testbench
       alone.
     - ``make eco-lockstep`` (Friarbird-SCRB Lockstep Comparison, section
       6.3)
   * - R36
     - medium
     - ``RD_THRESH`` = 2, two corrected lines of device 4 on rank 0 set
       ``RD_FLAGS[4]``. A third line's increment lands at the end of V+1
       with an ``RD_FLAGS`` write of 0x10 that lands in the same cycle: the
       flag reads 0 afterwards, count 3, and no event is sent, so a device
       that keeps failing is left with its flag clear.
     - Each flag is set from its increment's threshold test, whether the
       flag was set or not. The event is still sent only when it was clear.
     - ``+test=flags_clear`` (seven trials), ``make rev3-bad`` mode 11
   * - R37
     - medium
     - A core reset with the patrol buffer empty and ``pat_ready`` high:
       ``rd_ready`` is low from the partition reset's first cycle, but
       ``walk_ready`` and the top's ``evt_ready`` stay high in it, so an
       offer or an event taken there is lost to the reset.
     - Both readies are cleared from the reset of the next cycle (the first
       stage of the partition's reset pipeline, the lanes' second core
       stage at the top).
     - ``make ready-check`` (nine runs of the testbench), ``make
       ready-check-bad`` modes 1 and 2
   * - R38
     - high
     - R36's mend in spare cells. Synthesis folded each flag's own state
       into its primed terms (an AO33 or AND3 a flag), so the flag's set
       term needs a multiplexer of the two threshold registers for each of
       the 20 flags, and the partition's 16 clusters hold one AO22 each.
     - Both levels laid out again from the revision 3 RTL with release
       2.1's flow (the specification, section 15).
     - Run r20, sign-off of the four configurations
   * - R39
     - high
     - Run r20, first layout. The clock tree stage padded hold from
       ``u_dec.rsp_data[184]`` into the write-back SRAM (its gated clock
       128 ps later) with six buffers ahead of the fork to the pin, so the
       partition view asked 578 ps clock to output against 361 ps, and the
       top's ``mc3_rsp_data[184]`` missed by 4.8 ps (flow estimate).
     - The controller outputs are timed 60 ps tighter while hold is
       repaired at that stage (the specification, section 15.5).
     - Run r20 (top +44.4 ps by the flow's estimate), sign-off of the top
   * - R40
     - medium
     - A master that is not reset with ``axi_rst_n`` offers a write, and
       the slave's synchronized reset falls in the cycle in which it raises
       ``s_axi_awready`` and ``s_axi_wready``. Those are registers that the
       reset clears one edge later, so the write is taken in the slave's
       first reset cycle and gets no response. Reads alike with
       ``s_axi_arready``.
     - Each ready is its register ANDed with the synchronized reset, which
       is a register itself, so the readies are low from the first cycle of
       the slave's reset (``axi_clk`` cycle 2 after ``axi_rst_n`` falls, 3
       before).
     - ``+test=reset_timing`` (the AXI reset table), ``make ready-check``,
       ``make ready-check-bad`` mode 5
   * - S1
     - high
     - An asynchronous AXI reset assertion reaches the D inputs of live
       synchronous-reset flops. The address and data flops take the reset
       while the valid flop does not, and the core performs a write of 0 to
       address 0.
     - Assertion and release of each reset pass through its own domain's
       synchronizer before any flop uses them, the divider's phase reset
       included. The AXI-to-core request is a level whose fall is never a
       request.
     - ``resets_bus`` (AXI reset in every cycle of a write, core reset in
       every cycle of a register access)
   * - S2
     - high
     - A host write snooped while the partition is still leaving reset is
       lost. The line whose first half waited on ``rd_*`` is queued with old
       data and overwrites the host write.
     - The first line accepted after every core reset is returned but never
       enqueued.
     - ``resets`` (host writes while the partitions leave reset), message
       and pipeline models
   * - S3
     - medium
     - The write-back port withdraws a first half's valid before acceptance,
       which a controller built to the usual valid-and-ready rule does not
       expect.
     - The contract and the interface specification state that a first
       half's ``wb_valid`` may fall and its payload change before acceptance,
       and that only valid and ready together make a transfer.
     - ``snoop`` (withdrawn first half seen and checked)
   * - W1
     - high
     - Found by the pipeline model. A snoop kills a line's record, a second
       read of the same line replaces the record and clears the kill, and the
       old second half of the first read pairs with it, so a line with an old
       half is written back.
     - The controller contract states that the halves of a line are
       consecutive accepted transfers and that a line is never abandoned
       after its first half.
     - Pipeline model, ``gaps`` (replaced records)
   * - W2
     - high
     - Found by the models. With ``wb_ready`` registered at the port, the
       partition sees a commit a cycle late and offers the accepted first
       half again; with the S0 gate in front of the ``wb_valid`` register, a
       snoop one cycle before acceptance commits old data.
     - ``wb_ready`` drives the write-back buffer directly and the S0 match
       gates ``wb_valid`` after its register, the two named exceptions to the
       port register rule.
     - Both models, ``snoop``
   * - W3
     - medium
     - First placement. ``pat_ready`` at the south edge reached the
       ``walk_ready`` register at the north edge in one cycle and missed by
       94 ps.
     - ``walk_ready`` is computed from the patrol buffer's level without the
       pop of the same cycle.
     - Run r01 to r03 record
   * - W4
     - medium
     - First routed sign-off run. Scan stitching replaced the RTL's tied-low
       ``scan_out`` with the last flop of each chain, so the ports toggled in
       functional mode and the workload failed on the final netlist.
     - Each scan output passes through an AND with ``scan_en``.
     - Partition sign-off run 2, ``checks-scan``
   * - W5
     - medium
     - First routed top. The 6,402 controller ports abut their partition pins,
       so they have neither a buffer nor a wire at the top, and the sign-off
       command's port-buffer and parasitics checks fail on them.
     - The partitions stand 5.4 um above the south edge, over a band that
       holds a buffer for every controller port, each top pin still directly
       below its partition pin (the specification, section 9).
     - Top sign-off run 3 (Run r05: Second Routed Pass and Sign-Off),
       floorplan check of the band
   * - W6
     - high
     - Top sign-off run 2. Once the top counts each partition's own power,
       static IR drop reads 9.02% on VDD at the partitions' centres, against
       1.0%. The drop analysis loads a partition at the centre of each supply
       pin shape, and each M6 strap was one shape.
     - The partition's supply pins are cut into one piece for each M5 via, and
       the top's M7 and M8 straps are twice as dense (the specification,
       section 9).
     - Top sign-off run 3 (Run r05: Second Routed Pass and Sign-Off):
       0.53% and 0.23%
   * - W7
     - medium
     - Top slack and electrical run on the band. The routed repair times
       functional mode with ``scan_en`` held, so 39 scan enable pins kept a
       slew of 0.353 ns against 0.32 ns, and a shift-mode hold path missed by
       4.7 ps.
     - An ECO stage on the routed database measures both on extracted wires
       and repairs only what misses.
     - Top sign-off run 3 (Run r05: Second Routed Pass and Sign-Off),
       the stage's report
