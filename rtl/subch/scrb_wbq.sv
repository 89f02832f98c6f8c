// ----------------------------------------------------------------------------
// scrb_wbq.sv  Write-back queue, snoop and write-back port
// ----------------------------------------------------------------------------

module scrb_wbq
  import scrb_rs_pkg::*;
#(
  parameter int WBQ_DEPTH = 16
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Host-write snoop
  input  logic                      snp_valid,
  input  logic [33:0]               snp_addr,

  // Write-back
  output logic                      wb_valid,
  input  logic                      wb_ready,
  output logic                      wb_last,
  output logic [33:0]               wb_addr,
  output logic [RS_HALF_BITS-1:0]   wb_data,

  // Decode stages and first-half record
  input  logic [3:0]                stage_valid,
  input  logic [3:0][33:0]          stage_addr,
  input  logic                      record_valid,
  input  logic [33:0]               record_addr,
  output logic [3:0]                stage_kill,
  output logic                      record_kill,

  // Line in P3
  output logic                      reserve_grant,
  input  logic                      first_pass,
  input  logic                      second_pass,
  input  logic                      line_corrected,
  input  logic                      line_reserved,
  input  logic                      line_killed,
  input  logic [33:0]               pass_addr,
  input  logic [RS_DATA_BITS-1:0]   enqueue_data,

  // Control and statistics
  input  logic                      ctrl_wb_en,
  output logic [5:0]                wbq_count,
  output logic                      wbq_empty,
  output logic                      wb_done_pulse,
  output logic                      wb_drop_full_pulse,
  output logic                      wb_killed_pulse
);

  localparam int INDEX_BITS = $clog2(WBQ_DEPTH);

  typedef logic [WBQ_DEPTH-1:0]  select_t;
  typedef logic [INDEX_BITS-1:0] index_t;

  typedef enum logic [2:0] {
    WB_IDLE,
    WB_FIRST_DATA,
    WB_READ_SECOND,
    WB_SECOND_DATA,
    WB_PRESENT_FIRST,
    WB_PRESENT_SECOND
  } wb_state_e;

  function automatic select_t ring_next(input select_t pointer);
    return {pointer[WBQ_DEPTH-2:0], pointer[WBQ_DEPTH-1]};
  endfunction

  function automatic index_t ring_index(input select_t pointer);
    index_t index;
    index = '0;
    for (int entry = 0; entry < WBQ_DEPTH; entry++) begin
      if (pointer[entry]) begin
        index = index | index_t'(entry);
      end
    end
    return index;
  endfunction

  // ==========================================================================
  // S0 snoop register
  // ==========================================================================

  logic        snoop_gated_clk;
  logic        snoop_valid;
  logic [33:0] snoop_addr;
  logic        snoop_gate;

  scrb_clock_gate u_gate_snoop (
    .clk         (clk),
    .enable      (snp_valid),
    .test_enable (scan_en),
    .gated_clk   (snoop_gated_clk)
  );

  always_ff @(posedge snoop_gated_clk) begin
    snoop_addr <= snp_addr;
  end

  // The match against the write-back address is taken at the port and held
  // beside S0, so that wb_valid leaves through one gate after a register.
  // wb_addr is loaded a cycle before its first half is offered.
  always_ff @(posedge clk) begin
    if (rst) begin
      snoop_valid <= 1'b0;
      snoop_gate  <= 1'b0;
    end else begin
      snoop_valid <= snp_valid;
      snoop_gate  <= snp_valid && (snp_addr == wb_addr);
    end
  end

  // ==========================================================================
  // Kills in the decoder
  // ==========================================================================

  logic       first_line;
  logic [3:0] stage_match;

  // Snoops presented during the reset were not seen, so the first half
  // accepted after it is killed.
  always_ff @(posedge clk) begin
    if (rst) begin
      first_line <= 1'b1;
    end else if (stage_valid[0]) begin
      first_line <= 1'b0;
    end
  end

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage_match
    assign stage_match[stage] = snoop_valid && stage_valid[stage] && (snoop_addr == stage_addr[stage]);
  end

  assign stage_kill  = {stage_match[3:1], stage_match[0] || (first_line && stage_valid[0])};
  assign record_kill = snoop_valid && record_valid && (snoop_addr == record_addr);

  // ==========================================================================
  // Entry table
  // ==========================================================================

  select_t                     entry_queued;
  select_t                     entry_killed;
  select_t                     entry_match;
  logic [WBQ_DEPTH-1:0][33:0]  entry_addr;
  select_t                     head;
  select_t                     tail;
  wb_state_e                   wb_state;
  logic                        committed;
  logic                        pass_kill;
  logic                        enqueue;
  logic                        release_head;
  logic                        skip_head;
  logic                        head_queued;
  logic                        head_killed;
  logic                        head_match;
  logic [33:0]                 head_addr;

  assign committed = (wb_state == WB_PRESENT_SECOND);

  // A committed line is out of reach of the snoop
  for (genvar entry = 0; entry < WBQ_DEPTH; entry++) begin : g_entry
    logic        gated_clk;
    logic [33:0] address;

    assign entry_match[entry] = snoop_valid
                             && entry_queued[entry]
                             && !entry_killed[entry]
                             && !(committed && head[entry])
                             && (snoop_addr == entry_addr[entry]);

    scrb_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (enqueue && tail[entry]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      address <= pass_addr;
    end

    assign entry_addr[entry] = address;
  end

  // Head entry
  always_comb begin
    head_addr = '0;
    for (int entry = 0; entry < WBQ_DEPTH; entry++) begin
      if (head[entry]) begin
        head_addr = head_addr | entry_addr[entry];
      end
    end
  end

  assign head_queued = |(entry_queued & head);
  assign head_killed = |(entry_killed & head);
  assign head_match  = |(entry_match & head);

  // Enqueue decision for the second half in P3
  assign reserve_grant = ctrl_wb_en && !(|(entry_queued & tail));
  assign pass_kill     = line_killed || record_kill || stage_match[3];
  assign enqueue       = second_pass && line_corrected && line_reserved && !pass_kill;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_queued <= '0;
      entry_killed <= '0;
      head         <= select_t'(1);
      tail         <= select_t'(1);
    end else begin
      entry_queued <= (entry_queued | (tail & {WBQ_DEPTH{enqueue}})) & ~(head & {WBQ_DEPTH{release_head}});
      entry_killed <= (entry_killed | entry_match) & ~(head & {WBQ_DEPTH{release_head}});
      if (enqueue) begin
        tail <= ring_next(tail);
      end
      if (release_head) begin
        head <= ring_next(head);
      end
    end
  end

  // Killed entries stay counted until they are skipped at the head
  always_comb begin
    wbq_count = '0;
    for (int entry = 0; entry < WBQ_DEPTH; entry++) begin
      wbq_count = wbq_count + 6'(entry_queued[entry]);
    end
  end

  assign wbq_empty = (entry_queued == '0);

  // ==========================================================================
  // SRAM port
  // ==========================================================================

  logic                    write_enable;
  logic [5:0]              write_row;
  logic                    read_request;
  logic                    read_issue;
  logic [5:0]              read_row;
  logic [5:0]              sram_address;
  logic [RS_DATA_BITS-1:0] sram_read_data;
  logic                    sram_enable;
  logic                    sram_gated_clk;

  // The write is issued from P4, where the corrected half sits in the
  // response register that also feeds the SRAM.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= (first_pass && reserve_grant) || enqueue;
    end
  end

  always_ff @(posedge clk) begin
    write_row <= {5'(ring_index(tail)), second_pass};
  end

  // Enqueue writes always win
  assign read_request = ((wb_state == WB_IDLE) && head_queued && !head_killed)
                     || (wb_state == WB_FIRST_DATA)
                     || (wb_state == WB_READ_SECOND);
  assign read_issue   = read_request && !write_enable;
  assign read_row     = {5'(ring_index(head)), (wb_state != WB_IDLE)};
  assign sram_address = write_enable ? write_row : read_row;
  assign sram_enable  = write_enable || read_issue;

  // The macro's clock stops in every cycle without an access, because its
  // clock pin draws the same energy whether or not the chip enable is high.
  scrb_clock_gate u_gate_sram (
    .clk         (clk),
    .enable      (sram_enable),
    .test_enable (scan_en),
    .gated_clk   (sram_gated_clk)
  );

  scrb_sram_64x256 u_sram (
    .clk        (sram_gated_clk),
    .enable     (sram_enable),
    .write      (write_enable),
    .address    (sram_address),
    .write_data (enqueue_data),
    .read_data  (sram_read_data)
  );

  // ==========================================================================
  // Write-back sequencer
  // ==========================================================================

  logic      head_abort;
  logic      wb_valid_reg;
  logic      wb_fire;
  wb_state_e wb_state_next;

  // The head line is dropped while uncommitted if it is or is being killed.
  // A killed head waits while a second half with a record is in P3, because
  // only one kill is counted per cycle.
  assign head_abort = head_killed || head_match;
  assign skip_head  = (wb_state == WB_IDLE)
                   && head_queued
                   && head_killed
                   && !(second_pass && record_valid);

  // A first half is held back in the cycle S0 holds a snoop to its line
  assign wb_valid = wb_valid_reg && !(snoop_gate && !wb_last);
  assign wb_fire  = wb_valid && wb_ready;

  assign release_head = skip_head || (committed && wb_ready);

  always_comb begin
    wb_state_next = wb_state;
    case (wb_state)
      WB_IDLE: begin
        if (read_issue) begin
          wb_state_next = WB_FIRST_DATA;
        end
      end
      WB_FIRST_DATA: begin
        if (head_abort) begin
          wb_state_next = WB_IDLE;
        end else if (read_issue) begin
          wb_state_next = WB_SECOND_DATA;
        end else begin
          wb_state_next = WB_READ_SECOND;
        end
      end
      WB_READ_SECOND: begin
        if (head_abort) begin
          wb_state_next = WB_IDLE;
        end else if (read_issue) begin
          wb_state_next = WB_SECOND_DATA;
        end
      end
      WB_SECOND_DATA: begin
        if (head_abort) begin
          wb_state_next = WB_IDLE;
        end else begin
          wb_state_next = WB_PRESENT_FIRST;
        end
      end
      WB_PRESENT_FIRST: begin
        if (wb_fire) begin
          wb_state_next = WB_PRESENT_SECOND;
        end else if (head_abort) begin
          wb_state_next = WB_IDLE;
        end
      end
      WB_PRESENT_SECOND: begin
        if (wb_ready) begin
          wb_state_next = WB_IDLE;
        end
      end
      default: begin
        wb_state_next = WB_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_state     <= WB_IDLE;
      wb_valid_reg <= 1'b0;
      wb_last      <= 1'b0;
    end else begin
      wb_state     <= wb_state_next;
      wb_valid_reg <= (wb_state_next == WB_PRESENT_FIRST) || (wb_state_next == WB_PRESENT_SECOND);
      wb_last      <= (wb_state_next == WB_PRESENT_SECOND);
    end
  end

  // ==========================================================================
  // Write-back buffer and encoder
  // ==========================================================================

  logic                    second_gated_clk;
  logic                    data_gated_clk;
  logic                    data_load;
  logic [RS_DATA_BITS-1:0] second_half;
  logic [RS_DATA_BITS-1:0] encode_input;
  logic [RS_HALF_BITS-1:0] encode_output;

  scrb_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (wb_state == WB_SECOND_DATA),
    .test_enable (scan_en),
    .gated_clk   (second_gated_clk)
  );

  always_ff @(posedge second_gated_clk) begin
    second_half <= sram_read_data;
  end

  // The output register takes the first half from the SRAM and, once that
  // half is accepted, the second half from the buffer. A snoop that blocks
  // the accept also aborts the line, so wb_ready alone opens the clock gate.
  assign data_load    = (wb_state == WB_FIRST_DATA) || ((wb_state == WB_PRESENT_FIRST) && wb_ready);
  assign encode_input = (wb_state == WB_PRESENT_FIRST) ? second_half : sram_read_data;

  scrb_rs_encode u_encode (
    .data      (encode_input),
    .half_data (encode_output)
  );

  scrb_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_gated_clk)
  );

  always_ff @(posedge data_gated_clk) begin
    wb_data <= encode_output;
    wb_addr <= head_addr;
  end

  // ==========================================================================
  // Statistics
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_done_pulse      <= 1'b0;
      wb_drop_full_pulse <= 1'b0;
      wb_killed_pulse    <= 1'b0;
    end else begin
      wb_done_pulse      <= (wb_state == WB_PRESENT_FIRST) && wb_fire;
      wb_drop_full_pulse <= second_pass && line_corrected && !pass_kill && !line_reserved;
      wb_killed_pulse    <= (second_pass && line_corrected && pass_kill) || skip_head;
    end
  end

endmodule
