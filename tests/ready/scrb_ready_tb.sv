// ----------------------------------------------------------------------------
// scrb_ready_tb.sv  Partition and bus readies in reset
// ----------------------------------------------------------------------------

module scrb_ready_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scrb_ref_pkg::*;
  import scrb_tb_pkg::*;

  localparam int NS                    = SUBCHANNELS;
  localparam int P_RD_FLAGS            = 'h018;
  localparam int FLAGS_RESET_PARTITION = 3;

  scrb_tb bench ();

  // ==========================================================================
  // Partition pins
  // ==========================================================================

  // The partition is a hard block, so its instances and pins keep these
  // names in the netlists as well as in the RTL.
  logic [NS-1:0] rd_ready;
  logic [NS-1:0] walk_valid;
  logic [NS-1:0] walk_ready;
  logic [NS-1:0] evt_ready;
  logic [NS-1:0] csr_valid;
  logic [NS-1:0] csr_write;
  logic [9:0]    csr_addr [NS];

  assign rd_ready   = {bench.dut.u_subch5.rd_ready, bench.dut.u_subch4.rd_ready, bench.dut.u_subch3.rd_ready,
                       bench.dut.u_subch2.rd_ready, bench.dut.u_subch1.rd_ready, bench.dut.u_subch0.rd_ready};
  assign walk_valid = {bench.dut.u_subch5.walk_valid, bench.dut.u_subch4.walk_valid, bench.dut.u_subch3.walk_valid,
                       bench.dut.u_subch2.walk_valid, bench.dut.u_subch1.walk_valid, bench.dut.u_subch0.walk_valid};
  assign walk_ready = {bench.dut.u_subch5.walk_ready, bench.dut.u_subch4.walk_ready, bench.dut.u_subch3.walk_ready,
                       bench.dut.u_subch2.walk_ready, bench.dut.u_subch1.walk_ready, bench.dut.u_subch0.walk_ready};
  assign evt_ready  = {bench.dut.u_subch5.evt_ready, bench.dut.u_subch4.evt_ready, bench.dut.u_subch3.evt_ready,
                       bench.dut.u_subch2.evt_ready, bench.dut.u_subch1.evt_ready, bench.dut.u_subch0.evt_ready};
  assign csr_valid  = {bench.dut.u_subch5.csr_req_valid, bench.dut.u_subch4.csr_req_valid,
                       bench.dut.u_subch3.csr_req_valid, bench.dut.u_subch2.csr_req_valid,
                       bench.dut.u_subch1.csr_req_valid, bench.dut.u_subch0.csr_req_valid};
  assign csr_write  = {bench.dut.u_subch5.csr_req_write, bench.dut.u_subch4.csr_req_write,
                       bench.dut.u_subch3.csr_req_write, bench.dut.u_subch2.csr_req_write,
                       bench.dut.u_subch1.csr_req_write, bench.dut.u_subch0.csr_req_write};
  assign csr_addr[0] = bench.dut.u_subch0.csr_req_addr;
  assign csr_addr[1] = bench.dut.u_subch1.csr_req_addr;
  assign csr_addr[2] = bench.dut.u_subch2.csr_req_addr;
  assign csr_addr[3] = bench.dut.u_subch3.csr_req_addr;
  assign csr_addr[4] = bench.dut.u_subch4.csr_req_addr;
  assign csr_addr[5] = bench.dut.u_subch5.csr_req_addr;

  // ==========================================================================
  // Reports
  // ==========================================================================

  int ready_bad    = 0;
  int ready_errors = 0;

  function automatic void ready_error(string text);
    ready_errors++;
    if (ready_errors <= ERROR_PRINT_LIMIT)
      $display("ERROR %0.1f ns: %s", $realtime, text);
    else if (ready_errors == ERROR_PRINT_LIMIT + 1)
      $display("ERROR further ready errors are counted but not printed");
  endfunction

  // Whether `name` is one of the comma-separated runs of `list`
  function automatic bit run_listed(string list, string name);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (list.substr(from, i - 1) == name)
          return 1;
        from = i + 1;
      end
    end
    return 0;
  endfunction

  initial begin
    if (!$value$plusargs("ready_bad=%d", ready_bad))
      ready_bad = 0;
  end

  // ==========================================================================
  // Partition readies in reset
  // ==========================================================================

  // Cycles are counted as the bench counts them, from its first clock edge
  longint        cycle           = 0;
  longint        reset_cycles    = 0;
  logic [NS-1:0] ready_low_seen  = '0;
  logic [NS-1:0] ready_armed     = '0;
  logic [NS-1:0] rd_ready_last   = '0;
  logic [NS-1:0] walk_ready_last = '0;
  logic [NS-1:0] evt_ready_last  = '0;
  logic [NS-1:0] offer_last      = '0;
  int            resets_seen            [NS] = '{default: 0};
  int            resets_after_walk      [NS] = '{default: 0};
  int            resets_after_offer     [NS] = '{default: 0};
  int            resets_after_evt_ready [NS] = '{default: 0};

  // Planned cycles of flags_clear
  longint        write_planned   = -1;
  int            writes_planned  = 0;
  int            writes_placed   = 0;
  int            resets_placed   = 0;

  always @(posedge bench.clk) begin
    bit   first;
    logic walk_expected;
    logic evt_expected;
    int   partition;

    // walk_ready and evt_ready must be low in every cycle with rd_ready low.
    // The check is armed when rd_ready rises after the first core reset,
    // because the partition's registers are X until that reset reaches them.
    for (int k = 0; k < NS; k++) begin
      first = ready_armed[k] && rd_ready_last[k] && rd_ready[k] === 1'b0;
      if (first) begin
        resets_seen[k]++;
        resets_after_walk[k]      += int'(walk_ready_last[k]);
        resets_after_offer[k]     += int'(offer_last[k]);
        resets_after_evt_ready[k] += int'(evt_ready_last[k]);
      end
      if (ready_armed[k] && rd_ready[k] === 1'b0) begin
        reset_cycles++;
        walk_expected = (ready_bad == 1 && first) ? walk_ready_last[k] : 1'b0;
        evt_expected  = (ready_bad == 2 && first) ? evt_ready_last[k] : 1'b0;
        walk_ready_in_reset: assert (walk_ready[k] === walk_expected)
          else ready_error($sformatf("sc%0d walk_ready %b in cycle %0d of a partition reset, expected %b", k,
                                     walk_ready[k], cycle, walk_expected));
        evt_ready_in_reset: assert (evt_ready[k] === evt_expected)
          else ready_error($sformatf("sc%0d evt_ready %b in cycle %0d of a partition reset, expected %b", k,
                                     evt_ready[k], cycle, evt_expected));
      end

      // Last partition reset of flags_clear
      if (k == FLAGS_RESET_PARTITION && bench.flags_reset_cycle >= 0
          && cycle == bench.flags_reset_cycle + longint'(ready_bad == 4)) begin
        resets_placed++;
        reset_placed: assert (first)
          else ready_error($sformatf("sc%0d partition reset not started in cycle %0d", k, cycle));
        reset_after_offer: assert (!first || (offer_last[k] && evt_ready_last[k]))
          else ready_error($sformatf("sc%0d partition reset in cycle %0d not after a taken offer with evt_ready high",
                                     k, cycle));
      end

      if (rd_ready[k] === 1'b0 && !bench.rst_n)
        ready_low_seen[k] = 1;
      if (rd_ready[k] === 1'b1 && ready_low_seen[k])
        ready_armed[k] = 1;
      rd_ready_last[k]   = (rd_ready[k] === 1'b1);
      walk_ready_last[k] = (walk_ready[k] === 1'b1);
      evt_ready_last[k]  = (evt_ready[k] === 1'b1);
      offer_last[k]      = walk_valid[k] === 1'b1 && walk_ready[k] === 1'b1 && bench.pat_valid[k] === 1'b0;
    end

    // RD_FLAGS writes of flags_clear at the partition pins. The bench plans
    // each one well ahead of its cycle.
    if (bench.flags_write_cycle != write_planned) begin
      write_planned = bench.flags_write_cycle;
      writes_planned++;
    end
    if (bench.flags_write_cycle >= 0 && cycle == bench.flags_write_cycle + longint'(ready_bad == 3)) begin
      partition = bench.flags_write_part;
      writes_placed++;
      flags_write_placed: assert (csr_valid[partition] === 1'b1 && csr_write[partition] === 1'b1
                                  && csr_addr[partition] === 10'(P_RD_FLAGS / 4))
        else ready_error($sformatf("sc%0d RD_FLAGS write not at the partition pins in cycle %0d", partition, cycle));
    end

    cycle++;
  end

  // ==========================================================================
  // Bus readies in reset
  // ==========================================================================

  // Ports of scrb_top, in the order awready, wready, arready
  localparam int BUS_READIES = 3;

  logic [BUS_READIES-1:0] bus_ready;
  string                  bus_ready_name [BUS_READIES] = '{"s_axi_awready", "s_axi_wready", "s_axi_arready"};

  assign bus_ready = {bench.s_axi_arready, bench.s_axi_wready, bench.s_axi_awready};

  // Cycles of axi_clk are counted from its first edge, as above
  longint                 axi_cycle              = 0;
  longint                 bus_reset_cycles       = 0;
  bit                     bus_low_seen           = 0;
  bit                     bus_armed              = 0;
  bit                     bus_released_last      = 0;
  logic [BUS_READIES-1:0] bus_ready_last         = '0;
  int                     bus_resets             = 0;
  int                     bus_resets_after_ready = 0;
  int                     bus_resets_after       [BUS_READIES] = '{default: 0};

  // The readies must be low in every axi_clk cycle with axi_rst_sync_n low.
  // The check is armed when axi_rst_sync_n rises after its first low, because
  // the synchronizer has no clear and is X until axi_rst_n reaches it.
  always @(posedge bench.dut.axi_clk) begin
    bit   first;
    logic expected;

    first = bus_armed && bus_released_last && bench.dut.axi_rst_sync_n === 1'b0;
    if (first) begin
      bus_resets++;
      bus_resets_after_ready += int'(|bus_ready_last);
      for (int r = 0; r < BUS_READIES; r++)
        bus_resets_after[r] += int'(bus_ready_last[r]);
    end

    if (bus_armed && bench.dut.axi_rst_sync_n === 1'b0) begin
      bus_reset_cycles++;
      for (int r = 0; r < BUS_READIES; r++) begin
        expected = (ready_bad == 5 && first) ? bus_ready_last[r] : 1'b0;
        bus_ready_in_reset: assert (bus_ready[r] === expected)
          else ready_error($sformatf("%s %b in axi_clk cycle %0d of a bus reset, expected %b", bus_ready_name[r],
                                     bus_ready[r], axi_cycle, expected));
      end
    end

    if (bench.dut.axi_rst_sync_n === 1'b0)
      bus_low_seen = 1;
    if (bench.dut.axi_rst_sync_n === 1'b1 && bus_low_seen)
      bus_armed = 1;
    bus_released_last = (bench.dut.axi_rst_sync_n === 1'b1);
    for (int r = 0; r < BUS_READIES; r++)
      bus_ready_last[r] = (bus_ready[r] === 1'b1);

    axi_cycle++;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  final begin
    string runs;
    if (!$value$plusargs("test=%s", runs))
      runs = "workload";
    if (resets_seen.sum() == 0)
      ready_error("no partition reset after the first one, so the readies were not judged");
    if (writes_placed != writes_planned)
      ready_error($sformatf("%0d RD_FLAGS writes planned, %0d reached their cycle", writes_planned, writes_placed));
    if (run_listed(runs, "flags_clear") && (writes_placed == 0 || resets_placed == 0))
      ready_error($sformatf("flags_clear placed %0d RD_FLAGS writes and %0d partition resets", writes_placed,
                            resets_placed));
    if (run_listed(runs, "reset_timing") && bus_resets_after_ready == 0)
      ready_error($sformatf("reset_timing gave %0d bus resets and none after a cycle with a bus ready high",
                            bus_resets));
    $display("partition resets %0d, after walk_ready high %0d, after an offer taken into an empty patrol buffer %0d, after evt_ready high %0d",
             resets_seen.sum(), resets_after_walk.sum(), resets_after_offer.sum(), resets_after_evt_ready.sum());
    $display("bus resets %0d, after a bus ready high %0d (s_axi_awready %0d, s_axi_wready %0d, s_axi_arready %0d)",
             bus_resets, bus_resets_after_ready, bus_resets_after[0], bus_resets_after[1], bus_resets_after[2]);
    $display("ready check: %0d partition cycles and %0d axi_clk cycles in reset, %0d RD_FLAGS writes and %0d partition resets at planned cycles, %0d errors",
             reset_cycles, bus_reset_cycles, writes_placed, resets_placed, ready_errors);
    if (ready_errors == 0)
      $display("READY PASS");
    else
      $display("READY FAIL");
  end

endmodule
