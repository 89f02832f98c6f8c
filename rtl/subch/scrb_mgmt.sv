// ----------------------------------------------------------------------------
// scrb_mgmt.sv  Partition registers, counters and events
// ----------------------------------------------------------------------------

module scrb_mgmt (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          tick,

  // Register bus
  input  logic          csr_req_valid,
  input  logic          csr_req_write,
  input  logic [9:0]    csr_req_addr,
  input  logic [31:0]   csr_req_wdata,
  output logic          csr_rsp_valid,
  output logic [31:0]   csr_rsp_rdata,

  // Error events
  output logic          evt_valid,
  input  logic          evt_ready,
  output logic [1:0]    evt_kind,
  output logic [3:0]    evt_device,
  output logic [33:0]   evt_addr,

  // Line result from the decoder
  input  logic          line_valid,
  input  logic [1:0]    line_status,
  input  logic [3:0]    line_device,
  input  logic [33:0]   line_addr,

  // Write-back queue
  input  logic          wb_done_pulse,
  input  logic          wb_drop_full_pulse,
  input  logic          wb_killed_pulse,
  input  logic [5:0]    wbq_count,
  input  logic          wbq_empty,
  output logic          ctrl_wb_en
);

  localparam logic [1:0] KIND_UNCORR = 2'd0;
  localparam logic [1:0] KIND_RD     = 2'd1;
  localparam logic [1:0] KIND_BANK   = 2'd2;
  localparam logic [1:0] KIND_ROW    = 2'd3;

  localparam logic [3:0] NO_DEVICE   = 4'd15;

  localparam logic [9:0] ADDR_RD_THRESH = 10'h002;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic          tick_reg;
  logic          line_reg;
  logic [1:0]    line_status_reg;
  logic [3:0]    line_device_reg;
  logic [33:0]   line_addr_reg;
  logic          wb_done_reg;
  logic          wb_drop_full_reg;
  logic          wb_killed_reg;
  logic          line_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_reg         <= 1'b0;
      line_reg         <= 1'b0;
      wb_done_reg      <= 1'b0;
      wb_drop_full_reg <= 1'b0;
      wb_killed_reg    <= 1'b0;
    end else begin
      tick_reg         <= tick;
      line_reg         <= line_valid;
      wb_done_reg      <= wb_done_pulse;
      wb_drop_full_reg <= wb_drop_full_pulse;
      wb_killed_reg    <= wb_killed_pulse;
    end
  end

  scrb_clock_gate u_gate_line (
    .clk         (clk),
    .enable      (line_valid),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_status_reg <= line_status;
    line_device_reg <= line_device;
    line_addr_reg   <= line_addr;
  end

  // ==========================================================================
  // Epoch, clearing sweep and refresh timer
  // ==========================================================================

  logic [9:0]    epoch;
  logic          epoch_clk;
  logic          clearing;
  logic [7:0]    sweep_index;
  logic          sweep_clk;
  logic [2:0]    refresh_timer;
  logic          refresh;

  scrb_clock_gate u_gate_epoch (
    .clk         (clk),
    .enable      (rst || tick_reg),
    .test_enable (scan_en),
    .gated_clk   (epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (rst) begin
      epoch <= '0;
    end else begin
      epoch <= epoch + 10'd1;
    end
  end

  // Clearing starts in the first cycle of reset and writes entry 0 until
  // reset ends, then walks all 256 row entries, banks repeating every 64.
  scrb_clock_gate u_gate_sweep (
    .clk         (clk),
    .enable      (rst || clearing),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (rst) begin
      clearing    <= 1'b1;
      sweep_index <= '0;
    end else begin
      clearing    <= sweep_index != 8'hFF;
      sweep_index <= sweep_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_timer <= '0;
    end else if (!clearing) begin
      refresh_timer <= refresh_timer + 3'd1;
    end
  end

  assign refresh = !clearing && refresh_timer == 3'd7;

  // ==========================================================================
  // Line result decode
  // ==========================================================================

  logic          line_clean;
  logic          line_corrected;
  logic          line_uncorr;
  logic          count_line;
  logic          rank;
  logic [4:0]    bank;
  logic [16:0]   row;
  logic [5:0]    bank_key;
  logic [22:0]   row_key;
  logic [3:0]    alarm_device;
  logic          ctrl_cnt_en;
  logic          rd_increment;
  logic [4:0]    rd_index;

  assign line_clean     = line_reg && line_status_reg == 2'd0;
  assign line_corrected = line_reg && line_status_reg == 2'd1;
  assign line_uncorr    = line_reg && line_status_reg == 2'd2;
  assign count_line     = ctrl_cnt_en && (line_corrected || line_uncorr);

  assign rank = line_addr_reg[28];
  assign bank = line_addr_reg[10:6];
  assign row  = line_addr_reg[27:11];

  // Row key is {tag, hashed index}
  assign bank_key = {rank, bank};
  assign row_key  = {rank, bank, row[16:8], row[7:0] ^ {bank, rank, 2'b00}};

  assign alarm_device = line_corrected ? line_device_reg : NO_DEVICE;

  assign rd_increment = ctrl_cnt_en && line_corrected && line_device_reg < 4'd10;
  assign rd_index     = rank ? 5'(line_device_reg) + 5'd10 : 5'(line_device_reg);

  // ==========================================================================
  // Register slave
  // ==========================================================================

  logic [19:0]        rd_flags;
  logic [19:0][7:0]   rd_counts;
  logic [7:0][31:0]   stats;
  logic [7:0]         rd_threshold;
  logic [9:0]         bank_threshold;
  logic [7:0]         row_threshold;
  logic [7:0]         stats_clear;
  logic [19:0]        rd_flags_clear;
  logic               rd_count_write;
  logic [4:0]         rd_count_index;
  logic [7:0]         rd_count_data;
  logic               bank_start;
  logic               row_start;
  logic               sram_write;
  logic [7:0]         sram_index;
  logic [10:0]        bank_wdata;
  logic [23:0]        row_wdata;
  logic               bank_done;
  logic [20:0]        bank_rdata;
  logic               row_done;
  logic [31:0]        row_rdata;

  scrb_csr_slave u_csr (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .csr_req_valid  (csr_req_valid),
    .csr_req_write  (csr_req_write),
    .csr_req_addr   (csr_req_addr),
    .csr_req_wdata  (csr_req_wdata),
    .csr_rsp_valid  (csr_rsp_valid),
    .csr_rsp_rdata  (csr_rsp_rdata),
    .clearing       (clearing),
    .wbq_empty      (wbq_empty),
    .wbq_count      (wbq_count),
    .epoch          (epoch),
    .rd_flags       (rd_flags),
    .rd_counts      (rd_counts),
    .stats          (stats),
    .ctrl_wb_en     (ctrl_wb_en),
    .ctrl_cnt_en    (ctrl_cnt_en),
    .rd_threshold   (rd_threshold),
    .bank_threshold (bank_threshold),
    .row_threshold  (row_threshold),
    .stats_clear    (stats_clear),
    .rd_flags_clear (rd_flags_clear),
    .rd_count_write (rd_count_write),
    .rd_count_index (rd_count_index),
    .rd_count_data  (rd_count_data),
    .bank_start     (bank_start),
    .row_start      (row_start),
    .sram_write     (sram_write),
    .sram_index     (sram_index),
    .bank_wdata     (bank_wdata),
    .row_wdata      (row_wdata),
    .bank_done      (bank_done),
    .bank_rdata     (bank_rdata),
    .row_done       (row_done),
    .row_rdata      (row_rdata)
  );

  // ==========================================================================
  // Rank-device counters
  // ==========================================================================

  logic          rd_alarm;
  logic          rd_threshold_write;
  logic [7:0]    rd_threshold_next;

  // The counters test the threshold a cycle ahead, so they take a threshold
  // write in the cycle in which it lands. The slave's decode of that write is
  // repeated on the request port and registered here beside the slave's own
  // request register, so a change of the register map must be made in both
  // places. The write data is the slave's request data, given as rd_count_data.
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_threshold_write <= 1'b0;
    end else begin
      rd_threshold_write <= csr_req_valid && csr_req_write && csr_req_addr == ADDR_RD_THRESH;
    end
  end

  assign rd_threshold_next = rd_threshold_write ? rd_count_data : rd_threshold;

  scrb_cnt_flop u_cnt_flop (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .tick            (tick_reg),
    .increment       (rd_increment),
    .increment_index (rd_index),
    .next_threshold  (rd_threshold_next),
    .count_write     (rd_count_write),
    .count_index     (rd_count_index),
    .count_data      (rd_count_data),
    .flag_clear      (rd_flags_clear),
    .counts          (rd_counts),
    .flags           (rd_flags),
    .alarm           (rd_alarm)
  );

  // ==========================================================================
  // Bank counters
  // ==========================================================================

  logic          bank_drop;
  logic          bank_alarm;
  logic [33:0]   bank_alarm_addr;
  logic [3:0]    bank_alarm_device;

  scrb_cnt_sram #(
    .ROW     (0),
    .INDEX_W (6),
    .COUNT_W (10),
    .EPOCH_W (10),
    .DATA_W  (21)
  ) u_cnt_bank (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clearing     (clearing),
    .sweep_index  (sweep_index[5:0]),
    .refresh      (refresh),
    .epoch        (epoch),
    .threshold    (bank_threshold),
    .event_valid  (count_line),
    .event_key    (bank_key),
    .event_addr   (line_addr_reg),
    .event_device (alarm_device),
    .event_drop   (bank_drop),
    .csr_start    (bank_start),
    .csr_write    (sram_write),
    .csr_index    (sram_index[5:0]),
    .csr_wdata    (bank_wdata),
    .csr_done     (bank_done),
    .csr_rdata    (bank_rdata),
    .alarm_valid  (bank_alarm),
    .alarm_addr   (bank_alarm_addr),
    .alarm_device (bank_alarm_device)
  );

  // ==========================================================================
  // Row counters
  // ==========================================================================

  logic          row_drop;
  logic          row_alarm;
  logic [33:0]   row_alarm_addr;
  logic [3:0]    row_alarm_device;

  scrb_cnt_sram #(
    .ROW     (1),
    .INDEX_W (8),
    .COUNT_W (8),
    .EPOCH_W (8),
    .DATA_W  (32)
  ) u_cnt_row (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clearing     (clearing),
    .sweep_index  (sweep_index),
    .refresh      (refresh),
    .epoch        (epoch[7:0]),
    .threshold    (row_threshold),
    .event_valid  (count_line),
    .event_key    (row_key),
    .event_addr   (line_addr_reg),
    .event_device (alarm_device),
    .event_drop   (row_drop),
    .csr_start    (row_start),
    .csr_write    (sram_write),
    .csr_index    (sram_index),
    .csr_wdata    (row_wdata),
    .csr_done     (row_done),
    .csr_rdata    (row_rdata),
    .alarm_valid  (row_alarm),
    .alarm_addr   (row_alarm_addr),
    .alarm_device (row_alarm_device)
  );

  // ==========================================================================
  // Event FIFO
  // ==========================================================================

  logic [1:0]    evt_drop_count;

  // Threshold alarms of the SRAM counters belong to older lines than the
  // line in this cycle, so they are pushed first.
  scrb_evt_fifo u_evt_fifo (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push_valid  ({line_uncorr || rd_alarm, row_alarm, bank_alarm}),
    .push_kind   ({line_uncorr ? KIND_UNCORR : KIND_RD, KIND_ROW, KIND_BANK}),
    .push_device ({line_uncorr ? NO_DEVICE : line_device_reg, row_alarm_device, bank_alarm_device}),
    .push_addr   ({line_addr_reg, row_alarm_addr, bank_alarm_addr}),
    .drop_count  (evt_drop_count),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_kind    (evt_kind),
    .evt_device  (evt_device),
    .evt_addr    (evt_addr)
  );

  // ==========================================================================
  // Statistics
  // ==========================================================================

  logic [7:0][1:0] stats_increment;

  assign stats_increment[0] = {1'b0, line_clean};
  assign stats_increment[1] = {1'b0, line_corrected};
  assign stats_increment[2] = {1'b0, line_uncorr};
  assign stats_increment[3] = {1'b0, wb_done_reg};
  assign stats_increment[4] = {1'b0, wb_drop_full_reg};
  assign stats_increment[5] = {1'b0, wb_killed_reg};
  assign stats_increment[6] = {1'b0, bank_drop} + {1'b0, row_drop};
  assign stats_increment[7] = evt_drop_count;

  scrb_stats #(
    .COUNT (8)
  ) u_stats (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .increment (stats_increment),
    .clear     (stats_clear),
    .value     (stats)
  );

endmodule
