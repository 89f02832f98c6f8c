.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and ordering rules
.. ----------------------------------------------------------------------------

================================
Friarbird-SCRB Interface
================================

1 Top Ports
===========

The controller ports of subchannel N (0 to 5) carry the prefix ``mcN_`` and
sit on the south edge in the controller's pin order. They are wired straight
to the partition ``u_subchN`` and have the partition's timing (section 2).
Every other port is on the north edge.

The north-edge ports are listed below.

==================  =====  =====  =========  ==================================
Port                Dir    Bits   Clock      Function
==================  =====  =====  =========  ==================================
clk                 in     1                 Core clock, 1.0 GHz
ref_clk             in     1                 Reference clock, 100 MHz, async
rst_n               in     1                 Core reset, active low
axi_rst_n           in     1                 AXI reset, active low
ref_rst_n           in     1                 Reference reset, active low
axi_clk_out         out    1                 Divided clock for the bus master
irq                 out    1      axi_clk    Interrupt, active high
s_axi_awvalid       in     1      axi_clk    Write address valid
s_axi_awready       out    1      axi_clk    Write address ready
s_axi_awaddr        in     16     axi_clk    Write byte address
s_axi_awprot        in     3      axi_clk    Ignored
s_axi_wvalid        in     1      axi_clk    Write data valid
s_axi_wready        out    1      axi_clk    Write data ready
s_axi_wdata         in     32     axi_clk    Write data
s_axi_wstrb         in     4      axi_clk    Must be 4'hF
s_axi_bvalid        out    1      axi_clk    Write response valid
s_axi_bready        in     1      axi_clk    Write response ready
s_axi_bresp         out    2      axi_clk    OKAY or SLVERR
s_axi_arvalid       in     1      axi_clk    Read address valid
s_axi_arready       out    1      axi_clk    Read address ready
s_axi_araddr        in     16     axi_clk    Read byte address
s_axi_arprot        in     3      axi_clk    Ignored
s_axi_rvalid        out    1      axi_clk    Read data valid
s_axi_rready        in     1      axi_clk    Read data ready
s_axi_rdata         out    32     axi_clk    Read data
s_axi_rresp         out    2      axi_clk    OKAY or SLVERR
test_mode           in     1                 Test mode, static
scan_en             in     1      clk        Scan enable
scan_in             in     52     clk        Chains 8N to 8N+7 in u_subchN,
                                             48 to 51 in the top
scan_out            out    52     clk        Chain outputs
==================  =====  =====  =========  ==================================

``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are always 0. ``s_axi_awprot``,
``s_axi_arprot`` and ``scan_in[51:48]`` are not read, and ``scan_out[51:48]``
is tied low in the RTL, because the top's own chains are stitched in layout.

2 Partition Ports
=================

2.1 Controller ports
--------------------

The controller ports are on the partition's south edge in the order below, west
to east. All are on ``clk``, registered inside the partition, and budgeted at
350 ps outside (the snoop at 400 ps).

=================  =====  =====  ==============================================
Port               Dir    Bits   Function
=================  =====  =====  ==============================================
rd_valid           in     1      Read-return half valid
rd_ready           out    1      Low only while the partition is in reset
rd_last            in     1      Second half of the line
rd_patrol          in     1      The read came from a patrol request
rd_id              in     8      Read tag
rd_addr            in     34     Line address, the same for both halves
rd_data            in     320    Half of the line (specification, 2.1)
rsp_valid          out    1      Corrected half valid; there is no ready
rsp_last           out    1      Copy of the half's ``rd_last``
rsp_patrol         out    1      Copy of the half's ``rd_patrol``
rsp_status         out    2      0 clean, 1 corrected, 2 uncorrectable
rsp_device         out    4      Corrected device, 0 unless corrected
rsp_id             out    8      Copy of the half's ``rd_id``
rsp_data           out    256    Corrected data (specification, 2.1)
wb_valid           out    1      Write-back half valid
wb_ready           in     1      Write-back half accepted
wb_last            out    1      Second half of the write-back
wb_addr            out    34     Line address
wb_data            out    320    Re-encoded half, read-return bit map
snp_valid          in     1      Host write accepted in this cycle
snp_addr           in     34     Its line address
pat_valid          out    1      Patrol read request
pat_ready          in     1      Patrol request accepted
pat_addr           out    34     Line address to read
=================  =====  =====  ==============================================

A half accepted in cycle ``c`` appears on ``rsp_*`` in cycle ``c+5``.
``pat_valid`` and ``pat_addr`` hold until ``pat_ready``. A second write-back
half holds until ``wb_ready``. A first write-back half may be withdrawn before
it is accepted (section 4.1).

2.2 Ports to the top
--------------------

The north-edge ports connect the partition to the top. Apart from the clock
and the test ports, each is driven from a register, and each input enters a
register through at most the handshake logic of its own interface.

=================  =====  =====  ==============================================
Port               Dir    Bits   Function
=================  =====  =====  ==============================================
clk                in     1      Core clock, at the middle of the north edge
rst_n              in     1      Core reset from the top's reset pipeline
test_mode          in     1      Test mode
scan_en            in     1      Scan enable
scan_in            in     8      Chain inputs
scan_out           out    8      Chain outputs
tick               in     1      One-cycle decay pulse
csr_req_valid      in     1      Register request, one-cycle pulse
csr_req_write      in     1      Write when high
csr_req_addr       in     10     Word address in the partition's window
csr_req_wdata      in     32     Write data
csr_rsp_valid      out    1      Request done, one-cycle pulse
csr_rsp_rdata      out    32     Read data, 0 for a write
evt_valid          out    1      Event for the error log
evt_ready          in     1      Event taken
evt_kind           out    2      Event kind (section 3.3)
evt_device         out    4      Device, 15 when none
evt_addr           out    34     Line address that caused the event
walk_valid         in     1      Patrol offer
walk_ready         out    1      Patrol offer taken
walk_addr          in     34     Offered line address
=================  =====  =====  ==============================================

2.3 Transfers between the top and a partition
---------------------------------------------

The top sends one register request at a time and waits for ``csr_rsp_valid``
before the next. A partition answers within 64 cycles. ``tick`` is a
one-cycle pulse, and ticks come at least 9 cycles apart (specification,
section 6.4).

An event moves when ``evt_valid`` and ``evt_ready`` are both high at a clock
edge. ``evt_ready`` is a register in the top, low during reset, and the top
takes at most one event every two cycles. The partition sees ``evt_ready``
one cycle late through its input register. It therefore shows an event for
one cycle and lowers ``evt_valid`` in the next, whether or not the event was
taken, and shows the same event again if it was not. ``evt_valid`` can fall
without a transfer.

A patrol offer moves when ``walk_valid`` and ``walk_ready`` are both high at a
clock edge. ``walk_ready`` is a register in the partition, low during reset
and while its two-entry buffer would be full, counting the offer taken in
the cycle and not an entry that leaves on ``pat_*`` in it, so with
``pat_ready`` high a walker at ``PAT_INTERVAL`` 0 or 1 has two offers taken
in every three cycles. The partition loads
``walk_addr`` into the buffer in every cycle with both high, so the walker
lowers ``walk_valid`` or presents the next address in the cycle after each
transfer. ``walk_valid`` falls without a transfer only when the walker is
disabled.

3 Registers
===========

3.1 Bus rules
-------------

The AXI4-Lite slave takes one transaction at a time. A write starts only
when ``s_axi_awvalid`` and ``s_axi_wvalid`` are high together, and
``s_axi_awready`` and ``s_axi_wready`` then rise together for one cycle. A
write wins over a read offered in the same cycle. Address bits [1:0] are
ignored.

A write whose ``wstrb`` is not 4'hF gets SLVERR and changes nothing, at every
address, ``ID`` and ``STATUS`` included. Otherwise unmapped addresses read as
zero and ignore writes with OKAY, and read-only registers ignore writes with
OKAY. Addresses not listed in sections 3.2 and 3.4 are unmapped. While
``STATUS[0]`` is 1 every address except ``ID`` and ``STATUS`` answers SLVERR.

``STATUS[0]`` and ``irq`` are taken from core-domain registers through one
``axi_clk`` register. ``STATUS[0]`` follows the reset state of the core logic
within two ``axi_clk`` cycles, and ``irq`` follows ``IRQ_STATUS`` and
``IRQ_ENABLE`` within two ``axi_clk`` cycles. ``irq`` is low during an AXI
reset and a core reset.

3.2 Top registers
-----------------

Top registers sit at the byte addresses below.

===============  ======================  ========  ============================
Address          Name                    Access    Bits
===============  ======================  ========  ============================
0x0000           ID                      RO        [31:16] block code
                                                   16'h5C2B, [15:0] revision
                                                   2 (1 before release 1.2)
0x0004           STATUS                  RO        [0] core in reset
0x0008           CTRL                    RW        [0] TICK_EN, reset 0
0x000C           TICK_DIV                RW        [15:0] reference periods a
                                                   tick, 0 stops ticks,
                                                   reset 0
0x0010           IRQ_STATUS              RO, W1C   [0] LOG_NONEMPTY (level,
                                                   RO), [1] LOG_OVERFLOW
                                                   (sticky, W1C), [2]
                                                   PAT_DONE (level, RO)
0x0014           IRQ_ENABLE              RW        [2:0], reset 0
0x0018           LOG_COUNT               RO        [4:0] entries held
0x001C           LOG_OVERFLOW_COUNT      RO, WC    [15:0] events lost to a
                                                   full log, saturating
0x0020           LOG_DATA0               RO        Head entry address [31:0]
0x0024           LOG_DATA1               RO        Head entry: [31] valid,
                                                   [18:16] subchannel,
                                                   [13:12] kind, [11:8]
                                                   device, [1:0] address
                                                   [33:32]
0x0028           LOG_POP                 WO        Any write pops the head,
                                                   none when empty
0x002C           PAT_DONE                RO, W1C   [5:0] pass ended, bit N
                                                   for walker N, reset 0
0x0100 + 0x20N   PAT_CTRL_N              RW        [0] enable, reset 0
0x0104 + 0x20N   PAT_INTERVAL_N          RW        [15:0] cycles between an
                                                   accepted offer and the
                                                   next, 0 acts as 1,
                                                   reset 0
0x0108 + 0x20N   PAT_START_LO_N          RW        Start address [31:0],
                                                   reset 0
0x010C + 0x20N   PAT_START_HI_N          RW        [1:0] start address
                                                   [33:32], reset 0
0x0110 + 0x20N   PAT_END_LO_N            RW        End address [31:0],
                                                   inclusive, reset 0
0x0114 + 0x20N   PAT_END_HI_N            RW        [1:0] end address
                                                   [33:32], reset 0
0x0118 + 0x20N   PAT_CUR_LO_N            RO        Address offered or next
                                                   [31:0]
0x011C + 0x20N   PAT_CUR_HI_N            RO        [1:0] address [33:32]
0x1000 (N+1)     Partition N window      RW        4 KB, section 3.4
===============  ======================  ========  ============================

WC means that any write clears the register. The walker's use of its
registers is given in the specification, section 6.1. ``PAT_DONE``,
``IRQ_STATUS[2]``, ``IRQ_ENABLE[2]`` and revision 2 of ``ID`` are new in
release 1.2 (section 4.8). ``LOG_DATA0`` and
``LOG_DATA1`` read as zero when the log is empty.

3.3 Event kinds
---------------

The event kinds carried on ``evt_kind`` and in the log are as follows.

=====  ==========================================================
Kind   Event
=====  ==========================================================
0      Uncorrectable line
1      Rank and device counter reached its threshold
2      Bank counter reached its threshold
3      Row counter crossed its threshold
=====  ==========================================================

3.4 Partition registers
-----------------------

Partition registers sit at the byte offsets below within the partition's
window. ``csr_req_addr`` is the offset divided by four.

===============  ======================  ========  ============================
Offset           Name                    Access    Bits
===============  ======================  ========  ============================
0x000            CTRL                    RW        [0] WB_EN, reset 1,
                                                   [1] CNT_EN, reset 1
0x004            STATUS                  RO        [0] CLEARING (sweep),
                                                   [1] queue empty,
                                                   [13:8] queued entries
0x008            RD_THRESH               RW        [7:0], 0 is off, reset 0
0x00C            BANK_THRESH             RW        [9:0], 0 is off, reset 0
0x010            ROW_THRESH              RW        [7:0], 0 is off, reset 0
0x014            EPOCH                   RO        [9:0]
0x018            RD_FLAGS                RO, W1C   [19:0], bit 10*rank+device
0x020            LINES_CLEAN             RO, WC    Clean lines
0x024            LINES_CORRECTED         RO, WC    Corrected lines
0x028            LINES_UNCORR            RO, WC    Uncorrectable lines
0x02C            WB_DONE                 RO, WC    Write-backs committed
0x030            WB_DROP_FULL            RO, WC    Corrected lines without an
                                                   entry
0x034            WB_KILLED               RO, WC    Corrected lines killed by a
                                                   snoop
0x038            CNT_DROP                RO, WC    Counter events dropped
0x03C            EVT_DROP                RO, WC    Events to the top dropped
0x100 + 4i       RD_COUNT[i]             RW        [7:0], i = 10*rank+device
0x200 + 4i       BANK_COUNT[i]           RW        [20] flag, [9:0] count,
                                                   i = {rank, bank}
0x400 + 4i       ROW_ENTRY[i]            RW        [31] valid, [30:16] tag,
                                                   [7:0] count, i = row index
===============  ======================  ========  ============================

With ``CTRL.WB_EN`` at 0 no queue entry is reserved, so corrected lines are
not enqueued and count in ``WB_DROP_FULL``. Queued lines still leave.

The statistics are 32 bits wide and saturate. ``CNT_DROP`` can rise by two and
``EVT_DROP`` by three in one cycle.

A read of ``BANK_COUNT`` or ``ROW_ENTRY`` returns the count decayed to the
current epoch and reads zero in the epoch field (bits [19:10] of a bank entry,
[15:8] of a row entry). A write stores the fields in the table with the
current epoch and ignores the other bits. It raises no flag and sends no
event, and the bank flag takes the written bit 20.

4 Ordering Rules
================

4.1 Write-back port
-------------------

Only ``wb_valid`` and ``wb_ready`` high in the same cycle make a transfer. A
first half's ``wb_valid`` may fall and its payload may change before it is
accepted, and the controller must not reserve anything on a first half that
it has not accepted. The accepted first half commits the line. The second half
then holds until it is accepted.

4.2 Requests on one line
------------------------

The snoop register (S0) compares a snoop one cycle after it is presented.
Where a snoop, the decoder and the queue meet on one line, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - Snoop presented before the cycle in which the line's first half is
       accepted on ``rd_*``
     - No kill, because the controller returns data no older than that write
   * - Snoop presented in the cycle in which the line's first half is accepted
       on ``rd_*``
     - Killed (S0 compares with the half in P0)
   * - Snoop while either half is in P0 to P3 or the first half is in the
       record
     - Kill bit set, the line is never enqueued
   * - Snoop compared in the cycle of the enqueue (second half in P3)
     - Killed, never enqueued
   * - Snoop matching a reserved or queued entry
     - Entry killed and freed unread when it reaches the head
   * - Snoop matching the uncommitted line in the write-back buffer
     - Line dropped, and ``wb_valid`` of its first half is low while S0 holds
       the match
   * - Snoop presented in the cycle in which a write-back's first half is
       accepted on ``wb_*`` (the commit)
     - No effect, the commit is ordered ahead of the host write
   * - Snoop after the commit
     - No effect, the second half follows
   * - Two queued lines with one address
     - Both written back in ring order, and a snoop to the address kills both
   * - Second half without a record, or with another address
     - Uncorrectable, never enqueued
   * - First half while a record is loaded
     - Replaces the record, the older line is never enqueued and its entry is
       released
   * - First half accepted after a core reset, a second half without a
       record included
     - Returned, and its line is never enqueued

A killed line whose line verdict is corrected is counted in ``WB_KILLED``
only, also when it found no entry.

4.3 Counter SRAM entries
------------------------

The SRAM port serves the sweep, update writes, register accesses, the refresh,
buffered events and new events in that order of priority (specification,
section 5.5). Where they meet on one entry, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - Register read of an entry whose update has read the SRAM but not
       written it
     - Returns the updated entry
   * - Register write to an entry whose update has read the SRAM but not
       written it
     - The update's write is dropped and the written value stands. The
       update's threshold event is still sent.
   * - Register write to an entry with events in the merge buffer
     - The buffered events apply after the write, to the written value
   * - New event for an entry whose youngest buffered event has the same
       index (and for rows the same tag)
     - Merged, the increments add and saturate, one threshold test, the
       newest line's address and device
   * - New row event whose index matches the youngest buffered event but not
       its tag
     - Buffered separately if there is room, else dropped
   * - New event that finds no slot, no merge and a full buffer
     - Dropped, ``CNT_DROP`` + 1 for that SRAM
   * - Line result during the clearing sweep
     - No SRAM update, ``CNT_DROP`` + 2
   * - Register access to ``BANK_COUNT`` or ``ROW_ENTRY`` during the
       clearing sweep
     - Read returns 0, write ignored, answered at once
   * - Refresh of an entry
     - Count decayed to the current epoch, bank flag and row valid bit and
       tag kept, no threshold test
   * - Threshold register write while an update is in flight
     - The update tests the threshold held in the cycle after its read slot
   * - Line result with ``CNT_EN`` = 0
     - No update, nothing dropped or counted

4.4 Flop counters and statistics
--------------------------------

The cycles in which line results, ticks and register writes reach these
registers are given in the specification, section 5.7. Where they meet in one
cycle, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - ``RD_COUNT`` write with a tick or an increment of that counter
     - The written value stands, and no flag or event is raised
   * - Tick and increment of one rank-device counter
     - Decrement first, then increment
   * - Flag raised in the cycle of an ``RD_FLAGS`` write that clears it
     - The flag stays set
   * - Increment that reaches the threshold while the flag is set
     - No event
   * - Write to a statistic with an increment of that statistic
     - Cleared, the increment is lost

4.5 Register bus and resets
---------------------------

The outcomes on the AXI4-Lite bus, including accesses during a reset, are as
follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - Write (``awvalid`` with ``wvalid``) and read offered in one cycle
     - Write first, the read after the write's response
   * - ``awvalid`` without ``wvalid``, or the reverse
     - No write starts, and a read can be taken meanwhile
   * - ``wstrb`` not 4'hF, at any address
     - SLVERR, nothing written
   * - Write to ``ID``, ``STATUS``, a read-only register or an unmapped
       address
     - OKAY, nothing written
   * - Access to any address but ``ID`` and ``STATUS`` while ``STATUS[0]``
       is 1
     - SLVERR
   * - Core reset while an access waits for the core or runs there
     - SLVERR. The reset returns every core register to its reset value, so
       a write in progress leaves no trace.
   * - Access decoded after ``STATUS[0]`` has returned to 0
     - Served
   * - Request level still high when the core leaves reset
     - Never taken as a new access
   * - AXI reset while an access runs in the core
     - The access completes (a write is performed) and its answer is
       discarded. The next access waits until the core is idle.
   * - AXI reset with a transaction outstanding
     - No response. Ready and valid outputs and ``irq`` are low during the
       reset.

4.6 Reset latencies
-------------------

The figures below give, for each reset port, the cycle from which each output
shows its reset value after the port falls and its working value after the
port rises. Counts are in cycles of the named clock. Cycle 1 begins at the
first rising edge of that clock at which the port has its new level, and an
output listed at cycle N changes at the N-th such edge, so it can still show
its old value in cycle N-1. The figures were measured by the testbench run
``+test=reset_timing`` on the RTL, in Verilator and in the four-state
simulator with the same result, and the run checks every one of them against
its own table of expected cycles.

The run asserts each reset alone while all six subchannels carry back-to-back
read halves, corrected lines wait on ``wb_*``, patrol requests wait on
``pat_*`` and an enabled interrupt is pending, so that every valid, every
ready and ``irq`` is at its working value when the reset arrives. During the
core reset a first half is presented on ``rd_*`` throughout, so that
``rsp_valid`` must be cleared and can't simply drain.

The core reset (``rst_n``) gives the following figures in ``clk`` cycles, for
every subchannel N. An output with a value is held at it in every cycle from
the listed cycle until cycle 4 after the release, and the partition leaves
reset in cycle 5, when ``rd_ready`` rises. A blank release entry means that
the output keeps its reset value until traffic, the walker or a register
write sets it.

===================  ===============  ========================  ============
Output               From assertion   Value during reset        From release
===================  ===============  ========================  ============
mcN_rd_ready         5                0                         5 (high)
mcN_rsp_valid        6                0
mcN_rsp_last         6                0
mcN_rsp_patrol       6                0
mcN_rsp_status       6                0
mcN_rsp_device       6                0
mcN_rsp_id           6                0
mcN_rsp_data         not held         any, ``rsp_valid`` is 0
mcN_wb_valid         6                0
mcN_wb_last          6                0
mcN_wb_addr          not held         any, ``wb_valid`` is 0
mcN_wb_data          not held         any, ``wb_valid`` is 0
mcN_pat_valid        6                0
mcN_pat_addr         6                0
irq                  6                0
s_axi ready, valid   not cleared      working
===================  ===============  ========================  ============

``rd_ready`` falls one cycle before the other controller outputs. ``irq``
stays low after the release because the core reset clears ``IRQ_ENABLE``. The
bus keeps answering during a core reset as section 3.1 describes, and a read
of ``ID`` in the reset was answered with OKAY.

The AXI reset (``axi_rst_n``) gives the following figures. It clears only the
bus outputs and ``irq``. Every controller valid and ready kept its working
value in every cycle of the reset and of the release.

===================  ================  ===========  ================  ===========
Output               From assertion,   From         From release,     From
                     ``axi_clk``       assertion,   ``axi_clk``       release,
                                       ``clk``                        ``clk``
===================  ================  ===========  ================  ===========
s_axi_awready        3                 6
s_axi_wready         3                 6
s_axi_bvalid         3                 6
s_axi_arready        3                 6
s_axi_rvalid         3                 6
irq                  3                 6            3 (pending)       6
===================  ================  ===========  ================  ===========

Every output in the table is 0 during the reset. ``irq`` returns to the level
of its pending, enabled sources, which the AXI reset leaves alone. The ready
and valid outputs have no release figure, because they rise only in answer to
a request. The bus reset was applied at ten offsets from the start of a write
and of a read of ``ID``, with a master that is slow to take the response, so
that each output was seen active in the cycle before its figure in at least
one of them. The port fell 0.4 ``clk`` periods after a rising edge of
``axi_clk`` in every case. The ``axi_clk`` figures do not depend on that
phase, and the ``clk`` figures were measured for it alone.

The reference reset (``ref_rst_n``) clears no output. Every controller valid
and ready and ``irq`` kept its working value in every cycle of a reset of 8
``ref_clk`` cycles and of the 4 ``clk`` cycles after it, and a read of ``ID``
during it was answered with OKAY. The reset stops the ticks (specification,
section 6.4).

4.7 Error log and walkers
-------------------------

The outcomes where log events, pops and walker writes meet are as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - Events from several lanes in one cycle
     - One is granted, in round-robin order
   * - Event granted while the log is full, with or without a pop in the
       same cycle
     - Event lost, ``LOG_OVERFLOW_COUNT`` + 1 (saturating),
       ``LOG_OVERFLOW`` set, and the pop removes the head
   * - Event granted with a pop, log not full
     - Both done, the count unchanged
   * - Loss in the cycle of an ``IRQ_STATUS`` write that clears
       ``LOG_OVERFLOW``
     - The flag stays set
   * - Loss in the cycle of a ``LOG_OVERFLOW_COUNT`` write
     - The count becomes 1
   * - ``LOG_POP`` write while the log is empty
     - No effect
   * - ``PAT_CTRL`` enable cleared in the cycle in which the offer is taken
     - The offer counts and the address steps, no further offer
   * - ``PAT_CTRL`` write of 1 while enabled
     - No effect, the address is not reloaded

4.8 Patrol pass completion
--------------------------

This section is new in release 1.2. A walker's pass ends when its offer at an
address equal to or above its end address is taken, which is the step that
returns it to the start address. Bit N of ``PAT_DONE`` sets two cycles after
the cycle in which walker N's pass-ending offer is taken (``walk_valid`` and
``walk_ready`` high), and stays set until a write of 1 to it or a core reset.
``IRQ_STATUS[2]`` is high while any ``PAT_DONE`` bit is set, and raises
``irq`` when ``IRQ_ENABLE[2]`` is 1.

The bit sets when the last offer enters the partition's two-entry patrol
buffer, before the controller has issued that read on ``pat_*``. Firmware
that needs the read itself done must allow for the two reads that the buffer
can hold.

A range written while the walker runs is used from its next step (section
6.1 of the specification), so a pass end after such a write can cover a range
that was never read. A new range is therefore set by this sequence:

1. Write 0 to ``PAT_CTRL_N``.
2. Write ``PAT_START_*_N`` and ``PAT_END_*_N``.
3. Write 1 to bit N of ``PAT_DONE``.
4. Write 1 to ``PAT_CTRL_N``, which loads the start address.

The bit then sets only when the new range has been offered from its start to
its end. Without the sequence, the first taken offer whose address is equal to
or above the new end address ends the pass. That can be the next offer, when
the walker is already past the new end, and it can set the bit before or after
a clear that firmware writes at about the same time, depending on the
interval.

The outcomes where pass ends, writes and resets meet are as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - ``PAT_INTERVAL`` 0 or 1 with a range of one line (start equal to
       end)
     - Every taken offer ends a pass, and the bit sets in each case
   * - End address below the start address
     - The walker repeats the start address, and every taken offer ends a
       pass
   * - A write of 1 to a ``PAT_DONE`` bit in the cycle in which the bit sets
     - The bit stays set, so no pass end is lost
   * - A write of 0 to a ``PAT_DONE`` bit, or a write to ``IRQ_STATUS[2]``
     - No effect
   * - ``PAT_CTRL`` enable cleared with an offer pending
     - The offer is withdrawn and ends no pass, and the bit keeps its value
   * - ``PAT_CTRL`` enable cleared in the cycle in which the pass-ending
       offer is taken
     - The offer counts, and the bit sets
   * - Core reset
     - ``PAT_DONE`` and ``IRQ_ENABLE`` cleared. Accesses to them during the
       reset answer SLVERR, as every core-backed register does.
   * - AXI reset alone
     - ``PAT_DONE`` keeps its bits, and a pass end in the reset still sets
       its bit
