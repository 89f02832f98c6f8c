diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -142,23 +142,23 @@
 section 6.4).
 
 An event moves when ``evt_valid`` and ``evt_ready`` are both high at a clock
-edge. ``evt_ready`` is a register in the top, low during reset, and the top
-takes at most one event every two cycles. The partition sees ``evt_ready``
-one cycle late through its input register. It therefore shows an event for
-one cycle and lowers ``evt_valid`` in the next, whether or not the event was
-taken, and shows the same event again if it was not. ``evt_valid`` can fall
-without a transfer.
+edge. ``evt_ready`` is a register in the top, low in every cycle in which
+the partition is in reset, and the top takes at most one event every two
+cycles. The partition sees ``evt_ready`` one cycle late through its input
+register. It therefore shows an event for one cycle and lowers ``evt_valid``
+in the next, whether or not the event was taken, and shows the same event
+again if it was not. ``evt_valid`` can fall without a transfer.
 
 A patrol offer moves when ``walk_valid`` and ``walk_ready`` are both high at a
-clock edge. ``walk_ready`` is a register in the partition, low during reset
-and while its two-entry buffer would be full, counting the offer taken in
-the cycle and not an entry that leaves on ``pat_*`` in it, so with
-``pat_ready`` high a walker at ``PAT_INTERVAL`` 0 or 1 has two offers taken
-in every three cycles. The partition loads
+clock edge. ``walk_ready`` is a register in the partition, low in every cycle
+in which the partition is in reset and while its two-entry buffer would be
+full, counting the offer taken in the cycle and not an entry that leaves on
+``pat_*`` in it, so with ``pat_ready`` high a walker at ``PAT_INTERVAL`` 0 or
+1 has two offers taken in every three cycles. The partition loads
 ``walk_addr`` into the buffer in every cycle with both high, so the walker
 lowers ``walk_valid`` or presents the next address in the cycle after each
 transfer. ``walk_valid`` falls without a transfer only when the walker is
-disabled.
+disabled or, from revision 3, when ``PAT_HOLD`` is set (section 4.9).
 
 3 Registers
 ===========
@@ -172,6 +172,10 @@
 write wins over a read offered in the same cycle. Address bits [1:0] are
 ignored.
 
+The slave holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low
+in every cycle in which it is in reset, the first cycle of its synchronized
+reset included, so no transfer is taken that the reset would then lose.
+
 A write whose ``wstrb`` is not 4'hF gets SLVERR and changes nothing, at every
 address, ``ID`` and ``STATUS`` included. Otherwise unmapped addresses read as
 zero and ignore writes with OKAY, and read-only registers ignore writes with
@@ -194,9 +198,12 @@
 ===============  ======================  ========  ============================
 0x0000           ID                      RO        [31:16] block code
                                                    16'h5C2B, [15:0] revision
-                                                   2 (1 before release 1.2)
+                                                   3 (2 in releases 1.2 to
+                                                   2.1, 1 before)
 0x0004           STATUS                  RO        [0] core in reset
-0x0008           CTRL                    RW        [0] TICK_EN, reset 0
+0x0008           CTRL                    RW        [0] TICK_EN, reset 0,
+                                                   [1] PAT_HOLD, reset 0
+                                                   (revision 3)
 0x000C           TICK_DIV                RW        [15:0] reference periods a
                                                    tick, 0 stops ticks,
                                                    reset 0
@@ -237,12 +244,20 @@
 0x1000 (N+1)     Partition N window      RW        4 KB, section 3.4
 ===============  ======================  ========  ============================
 
-WC means that any write clears the register. The walker's use of its
-registers is given in the specification, section 6.1. ``PAT_DONE``,
+WC means that any write clears the register. RC means that a read returns
+the value and clears the register in the same cycle, and that a write
+changes nothing. The walker's use of its registers is given in the
+specification, section 6.1. ``PAT_DONE``,
 ``IRQ_STATUS[2]``, ``IRQ_ENABLE[2]`` and revision 2 of ``ID`` are new in
 release 1.2 (section 4.8). ``LOG_DATA0`` and
 ``LOG_DATA1`` read as zero when the log is empty.
 
+Revision 3 of the function is release 2.2. It adds ``PAT_HOLD`` (section
+4.9) and revision 3 of ``ID`` at the top, and ``STATUS[2]`` and the
+read-to-clear copies of the statistics in each partition (section 3.4).
+Every ``CTRL`` write loads both of its bits, so a write that changes
+``TICK_EN`` must carry the wanted ``PAT_HOLD`` as well.
+
 3.3 Event kinds
 ---------------
 
@@ -270,6 +285,8 @@
                                                    [1] CNT_EN, reset 1
 0x004            STATUS                  RO        [0] CLEARING (sweep),
                                                    [1] queue empty,
+                                                   [2] patrol read pending
+                                                   (revision 3),
                                                    [13:8] queued entries
 0x008            RD_THRESH               RW        [7:0], 0 is off, reset 0
 0x00C            BANK_THRESH             RW        [9:0], 0 is off, reset 0
@@ -291,6 +308,8 @@
                                                    i = {rank, bank}
 0x400 + 4i       ROW_ENTRY[i]            RW        [31] valid, [30:16] tag,
                                                    [7:0] count, i = row index
+0x820 + 4i       Copy of statistic i     RC        Statistic at 0x020 + 4i,
+                                                   i = 0 to 7 (revision 3)
 ===============  ======================  ========  ============================
 
 With ``CTRL.WB_EN`` at 0 no queue entry is reserved, so corrected lines are
@@ -299,6 +318,20 @@
 The statistics are 32 bits wide and saturate. ``CNT_DROP`` can rise by two and
 ``EVT_DROP`` by three in one cycle.
 
+From revision 3 each statistic can also be read at its copy, 0x800 above it,
+which the top reaches at ``0x1000 (N+1) + 0x820 + 4i`` for statistic i of
+partition N (``LINES_CLEAN`` is i = 0). A read of the copy returns the count
+and clears the statistic in the same cycle. A write to a copy changes nothing
+and answers OKAY. A write of any value to the statistic itself still clears
+it, and a read of the statistic clears nothing. A clear keeps the increment
+of its own cycle (section 4.4), so no increment is lost between one read of
+the copy and the next unless the statistic saturates in between.
+
+``STATUS[2]`` (revision 3) is the partition's ``pat_valid`` in the cycle in
+which the read is performed. It reads 1 while the patrol buffer holds an
+offer that the controller has not yet taken on ``pat_*``. The buffer's second
+entry is full only while its head is, so a 0 means that the buffer is empty.
+
 A read of ``BANK_COUNT`` or ``ROW_ENTRY`` returns the count decayed to the
 current epoch and reads zero in the epoch field (bits [19:10] of a bank entry,
 [15:8] of a row entry). A write stores the fields in the table with the
@@ -413,8 +446,12 @@
 --------------------------------
 
 The cycles in which line results, ticks and register writes reach these
-registers are given in the specification, section 5.7. Where they meet in one
-cycle, the outcome is as follows.
+registers are given in the specification, section 5.7. A read of a
+statistic's copy clears the statistic in the cycle in which a write would
+(revision 3). An increment of a statistic is registered once before it is
+added, and it meets a clear in the cycle in which it is added (the end of
+V+2 for the line statistics). Where they meet in one cycle, the outcome is as
+follows.
 
 .. list-table::
    :header-rows: 1
@@ -426,12 +463,24 @@
      - The written value stands, and no flag or event is raised
    * - Tick and increment of one rank-device counter
      - Decrement first, then increment
-   * - Flag raised in the cycle of an ``RD_FLAGS`` write that clears it
-     - The flag stays set
+   * - Increment that reaches the threshold in the cycle of an ``RD_FLAGS``
+       write that clears its flag
+     - The flag stays set, and an event is sent only if the flag was clear
    * - Increment that reaches the threshold while the flag is set
      - No event
-   * - Write to a statistic with an increment of that statistic
-     - Cleared, the increment is lost
+   * - Clear of a statistic, by a write to it or a read of its copy, with
+       an increment of that statistic (revision 3)
+     - The statistic takes the increment, so it reads 1 afterwards, and up to
+       2 for ``CNT_DROP`` and 3 for ``EVT_DROP``. A read of the copy returns
+       the count without it. Before revision 3 the increment was lost.
+   * - Clear of a statistic that reads 0xFFFFFFFF (revision 3)
+     - The statistic takes the increment of its cycle, 0 to 3, as after any
+       clear
+   * - Core reset in the cycle of a clear (revision 3)
+     - The reset wins, and the statistic and its registered increment are 0
+   * - Read of a statistic, or write to a copy, with an increment (revision
+       3)
+     - Nothing is cleared, and the statistic takes the increment
 
 4.5 Register bus and resets
 ---------------------------
@@ -533,15 +582,18 @@
                      ``axi_clk``       assertion,   ``axi_clk``       release,
                                        ``clk``                        ``clk``
 ===================  ================  ===========  ================  ===========
-s_axi_awready        3                 6
-s_axi_wready         3                 6
+s_axi_awready        2                 4
+s_axi_wready         2                 4
 s_axi_bvalid         3                 6
-s_axi_arready        3                 6
+s_axi_arready        2                 4
 s_axi_rvalid         3                 6
 irq                  3                 6            3 (pending)       6
 ===================  ================  ===========  ================  ===========
 
-Every output in the table is 0 during the reset. ``irq`` returns to the level
+Every output in the table is 0 from its figure until the release. The
+readies clear in the first cycle in which the slave is in reset (section
+3.1), and the valids and ``irq`` at the slave's first edge in reset, one
+cycle later. ``irq`` returns to the level
 of its pending, enabled sources, which the AXI reset leaves alone. The ready
 and valid outputs have no release figure, because they rise only in answer to
 a request. The bus reset was applied at ten offsets from the start of a write
@@ -602,7 +654,8 @@
 The bit sets when the last offer enters the partition's two-entry patrol
 buffer, before the controller has issued that read on ``pat_*``. Firmware
 that needs the read itself done must allow for the two reads that the buffer
-can hold.
+can hold. From revision 3 it can set ``PAT_HOLD`` and wait for ``STATUS[2]``
+of the partition to read 0 (section 4.9).
 
 A range written while the walker runs is used from its next step (section
 6.1 of the specification), so a pass end after such a write can cover a range
@@ -649,3 +702,93 @@
    * - AXI reset alone
      - ``PAT_DONE`` keeps its bits, and a pass end in the reset still sets
        its bit
+
+4.9 Patrol hold
+---------------
+
+This section is new in revision 3. ``PAT_HOLD`` takes its new value at the
+end of the cycle in which the register file performs the ``CTRL`` write
+(specification, section 6.2). Each lane takes the hold from its own register
+beside the partition, one cycle later. After a write in cycle W that sets
+``PAT_HOLD``, the hold therefore acts from cycle W+2, and offers taken in
+cycles W and W+1 count as usual. After a write in cycle W' that clears it,
+the hold still acts in cycles W' and W'+1 and ends in cycle W'+2. The hold
+acts in the same cycles at all six lanes.
+
+While the hold acts, ``walk_valid`` is low at every partition and every
+walker sees ``walk_ready`` low, so no offer is taken. The walkers keep their
+addresses, ``PAT_CUR`` and their pass state, and their interval counts go on.
+After an offer taken in cycle a, a walker raises its next offer in cycle a+1
+at ``PAT_INTERVAL`` 0 or 1, and in cycle a+n at ``PAT_INTERVAL`` n above 1
+(specification, section 6.1). A raised offer is presented in the first cycle,
+from the cycle in which it is raised, in which the hold does not act, and it
+can be taken from that cycle on. An offer raised while the hold acts is thus
+presented in cycle W'+2. The next interval is counted from the cycle in which
+that offer is taken.
+
+The cycle in which the next offer is presented after a take in cycle a is
+given below, for a hold that acts from cycle W+2 to cycle W'+1 with no other
+take between.
+
+=====================================  ===============  ======================
+Hold                                   Interval 0, 1    Interval n above 1
+=====================================  ===============  ======================
+None                                   a+1              a+n
+Set in cycle a, the cycle of the       a+1, taken as    a+n, or W'+2 if the
+take                                   usual            hold acts in a+n
+Set in cycle a-1 or earlier, acting    W'+2             a+n, or W'+2 if the
+from a+1                                                hold acts in a+n
+Acting only within a+1 to a+n-1        --               a+n
+Acting in a+n                          --               W'+2
+Set while the offer is presented and   W'+2             W'+2
+not yet taken
+=====================================  ===============  ======================
+
+In the last case the offer is presented until cycle W+1, withheld from W+2 to
+W'+1, and presented again with the same address from W'+2.
+
+The outcomes where the hold meets walker writes, pass ends and resets are as
+follows.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 50 50
+
+   * - Case
+     - Outcome
+   * - ``PAT_CTRL`` write of 1 to a disabled walker in cycle E while the
+       hold acts
+     - The start address is loaded and the interval counted from cycle E as
+       usual. The first offer is presented in E+1 at interval 0 or 1 and in
+       E+n above, or in W'+2 if the hold acts then.
+   * - ``PAT_CTRL`` enable cleared while the hold acts
+     - The offer is withdrawn as without the hold and ends no pass, and
+       nothing is presented when the hold ends
+   * - Any other walker register write while the hold acts
+     - Acts as without the hold. A held offer ends a pass if its address is
+       equal to or above the end address that stands when it is taken.
+   * - ``CTRL`` write and walker register write in one cycle
+     - Can't occur, because the register file performs one access at a
+       time
+   * - Pass-ending offer taken in cycle W or W+1, after the write that
+       sets the hold
+     - The offer counts, the ``PAT_DONE`` bit sets two cycles after the
+       take, and the partition still issues the read on ``pat_*``
+   * - Pass-ending offer raised while the hold acts
+     - The pass ends when the offer is taken after the hold, and the bit sets
+       two cycles after that take
+   * - Write of 1 to ``PAT_HOLD`` while it is 1
+     - No effect, and the interval counts are not restarted
+   * - Core reset
+     - ``PAT_HOLD`` is cleared with ``TICK_EN`` and every walker's enable, so
+       no hold acts after the release. ``CTRL`` accesses during the reset
+       answer SLVERR.
+   * - AXI reset alone
+     - ``PAT_HOLD`` keeps its value, and the hold still acts
+
+The offers that a partition took up to cycle W+1 still leave on ``pat_*``.
+They are at most the two that its buffer holds, because the walker's raised
+offer is withheld as well. ``STATUS[2]`` of the partition reads 0 once they
+have left, and stays 0 while the hold acts. The controller takes them at its
+own rate, so the wait has no fixed length. The sequence for a patrol-free
+window is given in the specification, section 15.4.
diff -ruN a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -626,8 +626,8 @@
 not enqueued.
 
 An AXI reset alone returns the AXI slave to idle. An outstanding transaction
-gets no response, and the slave's ready and valid outputs and ``irq`` are low
-during the reset. Core registers keep their values. An access already handed
+gets no response. The slave's readies are low in every cycle in which it is
+in reset, and its valids and ``irq`` from the cycle after the first. Core registers keep their values. An access already handed
 to the core is completed there, and its answer is discarded. The divider keeps
 running.
 
@@ -1395,3 +1395,163 @@
 and FF together on the routed top, because the spares moved the pins'
 spread at FF to 11.2 ps, over its class's 10 ps with the spare, when the
 stages were sized at SS alone.
+
+15 Release 2.2: Read-to-Clear Statistics and Patrol Hold
+========================================================
+
+Release 2.2 carries revision 3 of the function. It lets software sample a
+partition statistic without losing counts, and stop every patrol read for a
+window and see when the last one has left, and it mends three rules that
+release 2.1 breaks. Both levels are laid out again with release 2.1's flow
+in release 1.2's outlines, pins, pin order, layers and power grid, with the
+spare clusters of section 14.3. Release 2.1's RTL, testbench and model stay
+as they are, and revision 3 is held as patches in ``eco/``, which ``make
+eco-src`` applies to a copy in the build folder that the layout
+synthesizes.
+
+Item 5 below can't be made in spare cells. Each of the 20 flags needs the
+choice between its two threshold registers without the flag's own state,
+which no net of the released netlists carries, so every flag would take a
+multiplexer of its own, and each spare cluster holds one AO22.
+
+15.1 Changes
+------------
+
+The seven changes are listed below with the section of the interface
+specification that gives each in full. Items 5 to 7 mend rules that
+release 2.1 breaks.
+
+====  =================================================  ==================
+Item  Change                                             Interface section
+====  =================================================  ==================
+1     Read-to-clear copy of each of the eight partition  3.4, 4.4
+      statistics, 0x800 above it (0x820 to 0x83C), and
+      a clear that keeps the increment of its cycle
+2     Partition ``STATUS[2]``, read only, 1 while the    3.4
+      partition holds a patrol read not yet taken on
+      ``pat_*``
+3     Top ``CTRL[1]``, ``PAT_HOLD``, read and write,     3.2, 4.9
+      reset 0 by the core reset
+4     ``ID`` revision 3, which reads 0x5C2B0003          3.2
+5     An increment that reaches the threshold sets its   4.4
+      rank-device flag also in the cycle of an
+      ``RD_FLAGS`` write that clears the flag
+6     ``walk_ready`` and ``evt_ready`` low in every      2.3
+      cycle in which the partition is in reset
+7     ``s_axi_awready``, ``s_axi_wready`` and            3.1, 4.6
+      ``s_axi_arready`` low in every cycle in which the
+      AXI slave is in reset
+====  =================================================  ==================
+
+No port is added, and the latencies of section 13.2 hold while ``PAT_HOLD``
+is 0. The statistics unit (``scrb_stats``) still registers each increment
+once before it adds it, and the register slave decodes the copies by bit 9
+of ``csr_req_addr``. ``STATUS[2]`` is the patrol buffer's head register, which
+drives ``pat_valid``. ``PAT_HOLD`` is one register in the register file on an
+ungated clock, and the top gates each lane's offer and its ready with it.
+The AXI slave's three readies are its registers gated by the synchronized
+AXI reset, which is a register itself, so they are low from the first cycle
+in which the slave is in reset, one cycle before its valids and ``irq``.
+
+15.2 Statistics
+---------------
+
+A read of a copy returns the count and clears the statistic in the same
+cycle. A write of any value to the statistic clears it as before, a read of
+the statistic clears nothing, and a write to a copy changes nothing. A
+clear, by either access, that meets an increment of the same statistic in
+its cycle now keeps the increment, so the statistic reads 1 afterwards, or
+up to 2 for ``CNT_DROP`` and 3 for ``EVT_DROP``. Release 2.1 lost that
+increment. A core reset still clears a statistic to 0 and wins over a clear
+in its cycle.
+
+A statistic still stops at 0xFFFFFFFF. A clear of a saturated statistic sets
+it to the increment of its cycle (0 to 3), as any clear does. A read of a
+copy that returns 0xFFFFFFFF therefore means that at least that many
+increments came since the last clear, and the statistic counts again from
+the read.
+
+Without the copies, a monitor that reads ``LINES_CLEAN`` and then clears it
+by a write loses every increment between the two. The clearing write is a
+second bus transaction, which can start only after the read has answered.
+The read's answer and the write's request each pass the register stages
+between the top and the partition (section 6.2), so the clear lands in the
+partition more than 12 core cycles after the read, even when the master
+issues the write at once. Under the sustained workload ``LINES_CLEAN`` rises
+every second cycle, so at least six clean lines are lost at each sample.
+Clearing can't be skipped, because at that rate a statistic saturates after
+about 7.8 s (2^32 increments, two cycles of 909 ps each).
+
+15.3 Patrol Hold
+----------------
+
+While ``PAT_HOLD`` is 1, the top withholds every walker's offer from its
+partition. The partition sees ``walk_valid`` low and the walker sees
+``walk_ready`` low, so nothing is taken, the address does not step, and
+``PAT_CUR`` and the pass state are kept. The interval count goes on, and an
+offer that falls due while held is presented in the first cycle after the
+hold clears. Each lane takes the hold from a register of its own beside the
+partition, so the hold acts and clears one cycle after ``PAT_HOLD`` does,
+because the register file lies up to 300 um from the far lanes and the
+partition samples ``walk_valid`` early in the cycle. Walker register writes,
+the enable included, act as they do without the hold. Offers that a partition took before the hold are still
+issued on ``pat_*``. The exact cycles are given in the interface
+specification, section 4.9.
+
+With ``pat_ready`` low, a partition's patrol buffer holds two offers and the
+walker's offer stays raised. A hold that only stopped new offers would
+therefore still let three reads per subchannel issue, 18 per quadrant, and
+no register would show when they had left. ``PAT_HOLD`` withholds the raised
+offer too, which leaves at most the two buffered reads, and ``STATUS[2]``
+shows when they have left.
+
+15.4 Patrol-Free Window
+-----------------------
+
+Software opens a window in which no partition issues a patrol read by the
+sequence below.
+
+1. Write ``CTRL`` with bit 1 set and bit 0 at the wanted ``TICK_EN``.
+2. Read ``STATUS`` of each of the six partitions until bit 2 reads 0.
+3. At the end of the window, write ``CTRL`` with bit 1 clear and bit 0
+   unchanged.
+
+A partition's ``STATUS[2]`` stays 0 once it has read 0 with the hold set, so
+each partition needs to read 0 only once. The controller takes the buffered
+reads at its own rate, so step 2 has no fixed length. After step 3 each
+walker resumes at the address at which it stopped.
+
+Clearing ``PAT_CTRL_N`` is no substitute. It withdraws the raised offer, but
+the write of 1 that enables the walker again loads its start address, so the
+pass restarts from the start and the lines already read in it are read
+again.
+
+15.5 Layout
+-----------
+
+Both levels are laid out with release 2.1's flow and settings, with one
+addition at the partition and two at the top. The write-back queue's SRAM takes its write data
+from the registers that drive ``rsp_data``, and its gated clock arrives
+about 130 ps after theirs, so the clock tree stage pads those paths for
+hold. The partition's controller outputs then also pass the top's port
+buffer and the partition's clock offset in the top, about 40 ps that the
+partition's own constraints do not see. While hold is repaired at the clock
+tree stage, the controller outputs are therefore timed against 410 ps
+instead of 350 ps, so that the padding goes on the SRAM's branch and not on
+the way to the pin.
+
+The top keeps only every fourth stack from a rail up to its M7 straps, and
+a root clock buffer (BUFx16f) draws about 50 uA at one spot. Fed through a
+single stack 1.4 um along its rail, the root buffer read 1.04% of static
+drop against the top's 1.0% share. Each rail of a root buffer therefore
+gets the stacks of the nearest strap on either side before global routing.
+
+The tree builder taps the ``axi_clk`` divider about 250 ps ahead of the top's
+registers, so that the divided clock's own tree brings the AXI registers
+level with the core clock's. The shift and capture modes time the divider
+as a port register, which must stay within 250 ps (5% of their period) of
+the port registers' mean. Delay stages on the divider's clock pin hold its
+lead within 200 ps by the flow's estimate, and the AXI registers then run
+about 55 ps after the core clock's registers, which only the crossings
+between the two clocks see.
+
