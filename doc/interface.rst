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
rd_data            in     320    Half of the line (plan section 2.1)
rsp_valid          out    1      Corrected half valid; there is no ready
rsp_last           out    1      Copy of the half's ``rd_last``
rsp_patrol         out    1      Copy of the half's ``rd_patrol``
rsp_status         out    2      0 clean, 1 corrected, 2 uncorrectable
rsp_device         out    4      Corrected device, 0 unless corrected
rsp_id             out    8      Copy of the half's ``rd_id``
rsp_data           out    256    Corrected data (plan section 2.1)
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

The north-edge ports connect the partition to the top. Each is registered at
both ends.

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

The top sends one register request at a time and waits for ``csr_rsp_valid``.
A partition answers within 64 cycles.

3 Registers
===========

3.1 Bus rules
-------------

The AXI4-Lite slave takes one transaction at a time, and a write wins over a
read offered in the same cycle. A write whose ``wstrb`` is not 4'hF gets
SLVERR and changes nothing. Unmapped addresses read as zero and ignore writes
with OKAY. Read-only registers ignore writes. While the core is in reset every
address except ``ID`` and ``STATUS`` answers SLVERR.

3.2 Top registers
-----------------

Top registers sit at the byte addresses below.

===============  ======================  ========  ============================
Address          Name                    Access    Bits
===============  ======================  ========  ============================
0x0000           ID                      RO        32'h5C2B_0001
0x0004           STATUS                  RO        [0] core in reset
0x0008           CTRL                    RW        [0] TICK_EN, reset 0
0x000C           TICK_DIV                RW        [15:0] reference periods a
                                                   tick, 0 stops ticks
0x0010           IRQ_STATUS              RO, W1C   [0] LOG_NONEMPTY (level),
                                                   [1] LOG_OVERFLOW (sticky)
0x0014           IRQ_ENABLE              RW        [1:0], reset 0
0x0018           LOG_COUNT               RO        [4:0] entries held
0x001C           LOG_OVERFLOW_COUNT      RO, WC    [15:0] events lost,
                                                   saturating
0x0020           LOG_DATA0               RO        Head entry address [31:0]
0x0024           LOG_DATA1               RO        Head entry: [31] valid,
                                                   [18:16] subchannel,
                                                   [13:12] kind, [11:8]
                                                   device, [1:0] address
                                                   [33:32]
0x0028           LOG_POP                 WO        Any write pops the head
0x0100 + 0x20N   PAT_CTRL_N              RW        [0] enable, reset 0
0x0104 + 0x20N   PAT_INTERVAL_N          RW        [15:0] cycles between an
                                                   accepted offer and the
                                                   next, 0 acts as 1
0x0108 + 0x20N   PAT_START_LO_N          RW        Start address [31:0]
0x010C + 0x20N   PAT_START_HI_N          RW        [1:0] start address [33:32]
0x0110 + 0x20N   PAT_END_LO_N            RW        End address [31:0],
                                                   inclusive
0x0114 + 0x20N   PAT_END_HI_N            RW        [1:0] end address [33:32]
0x0118 + 0x20N   PAT_CUR_LO_N            RO        Next address [31:0]
0x011C + 0x20N   PAT_CUR_HI_N            RO        [1:0] next address [33:32]
0x1000 (N+1)     Partition N window      RW        4 KB, section 3.4
===============  ======================  ========  ============================

WC means that any write clears the register. Setting ``PAT_CTRL_N`` enable from
0 to 1 loads the next address from the start address. Clearing it withdraws
an offer that was not taken. ``LOG_DATA0`` and ``LOG_DATA1`` read as zero when
the log is empty.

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
0x004            STATUS                  RO        [0] CLEARING,
                                                   [1] queue empty,
                                                   [13:8] queued entries
0x008            RD_THRESH               RW        [7:0], 0 is off
0x00C            BANK_THRESH             RW        [9:0], 0 is off
0x010            ROW_THRESH              RW        [7:0], 0 is off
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
0x200 + 4i       BANK_COUNT[i]           RW        [20] flag, [9:0] decayed
                                                   count, i = {rank, bank}
0x400 + 4i       ROW_ENTRY[i]            RW        [31] valid, [30:16] tag,
                                                   [7:0] decayed count
===============  ======================  ========  ============================

The statistics are 32 bits wide and saturate. A write to ``BANK_COUNT`` or
``ROW_ENTRY`` stores the written fields with the current epoch.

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

Where requests meet on one line or resource, the outcome is fixed as follows.

==============================================  ===============================
Case                                            Outcome
==============================================  ===============================
Snoop presented in the cycle in which the       The line is killed (it is in
line's first half is accepted                   P0 when S0 compares)
Snoop while the line is in P0 to P3 or in the   Kill bit set, never enqueued,
first-half record                               counted in WB_KILLED if
                                                corrected
Snoop in the cycle of the second half's         The line is killed
enqueue
Snoop matching a queued entry                   Entry killed, freed unread
Snoop matching an uncommitted line in the       Line dropped, ``wb_valid`` of
write-back buffer                               its first half held low while
                                                S0 holds the match
Snoop presented in the cycle in which the       No effect: the commit is
first half is accepted (commit)                 ordered ahead of the host write
Snoop after the commit                          No effect on the second half
Two queued lines with one address               Both written back in ring order;
                                                a snoop kills both
Second half without a record, or with another   Uncorrectable, never enqueued
address
First half while a record is loaded             Replaces the record; the older
                                                line is never enqueued
First line accepted after a core reset          Returned, never enqueued
==============================================  ===============================

4.3 Counter SRAMs
-----------------

Register accesses and the refresh always win the counter SRAM port. A
displaced event waits in a two-entry buffer that merges events for one entry.
An event that finds the buffer full is dropped and counted in ``CNT_DROP``. A
register read that follows an event update of the same entry returns the
updated value. During the clearing sweep, events are dropped and counted,
register reads of the SRAM counters return zero, and writes to them are
ignored.

4.4 Register bus and resets
---------------------------

While the core is in reset the AXI slave answers SLVERR to every address but
``ID`` and ``STATUS``, and a core-backed access that was pending ends with
SLVERR. An access in the first cycle after the core reset ends is served
normally. An AXI reset abandons an outstanding transaction without a response;
an access already handed to the core completes there.
