// ----------------------------------------------------------------------------
// scrb_cnt_sram.sv  Leaky-bucket counters in one SRAM
// ----------------------------------------------------------------------------

module scrb_cnt_sram #(
  parameter int ROW     = 0,
  parameter int INDEX_W = 6,
  parameter int COUNT_W = 10,
  parameter int EPOCH_W = 10,
  parameter int DATA_W  = 21,
  parameter int HEAD_W  = DATA_W - EPOCH_W - COUNT_W,
  parameter int KEY_W   = INDEX_W + HEAD_W - 1
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // Sweep, refresh and decay
  input  logic                       clearing,
  input  logic [INDEX_W-1:0]         sweep_index,
  input  logic                       refresh,
  input  logic [EPOCH_W-1:0]         epoch,
  input  logic [COUNT_W-1:0]         threshold,

  // Line events, key = {tag, index}
  input  logic                       event_valid,
  input  logic [KEY_W-1:0]           event_key,
  input  logic [33:0]                event_addr,
  input  logic [3:0]                 event_device,
  output logic                       event_drop,

  // Register access, entry without its epoch field
  input  logic                       csr_start,
  input  logic                       csr_write,
  input  logic [INDEX_W-1:0]         csr_index,
  input  logic [HEAD_W+COUNT_W-1:0]  csr_wdata,
  output logic                       csr_done,
  output logic [DATA_W-1:0]          csr_rdata,

  // Threshold crossings
  output logic                       alarm_valid,
  output logic [33:0]                alarm_addr,
  output logic [3:0]                 alarm_device
);

  localparam int SUM_W = EPOCH_W + 3;

  // ==========================================================================
  // Port slot arbitration
  // ==========================================================================

  logic                      csr_pending;
  logic                      refresh_pending;
  logic [INDEX_W-1:0]        refresh_index;
  logic [1:0]                held_valid;
  logic [KEY_W-1:0]          held0_key;
  logic [COUNT_W-1:0]        held0_count;
  logic [33:0]               held0_addr;
  logic [3:0]                held0_device;
  logic [KEY_W-1:0]          held1_key;
  logic [COUNT_W-1:0]        held1_count;
  logic [33:0]               held1_addr;
  logic [3:0]                held1_device;
  logic                      write_valid;
  logic                      write_update;
  logic                      write_kill;
  logic [INDEX_W-1:0]        write_index;
  logic [DATA_W-1:0]         write_result;

  logic                      write_reserved;
  logic                      write_back;
  logic                      slot_free;
  logic                      take_csr;
  logic                      take_csr_write;
  logic                      take_refresh;
  logic                      take_event;
  logic                      take_held;
  logic                      take_new;
  logic                      new_valid;
  logic [INDEX_W-1:0]        new_index;
  logic [INDEX_W-1:0]        read_index;
  logic [KEY_W-1:0]          read_key;

  // An update holds the slot three cycles after its read, even when a
  // register write has cancelled it, so that the schedule never depends on
  // the cancel.
  assign write_reserved = write_valid && write_update;
  assign write_back     = write_reserved && !write_kill;

  assign slot_free      = !clearing && !write_reserved;
  assign take_csr       = slot_free && csr_pending;
  assign take_csr_write = take_csr && csr_write;
  assign take_refresh   = slot_free && !csr_pending && refresh_pending;
  assign new_valid      = event_valid && !clearing;
  assign take_event     = slot_free && !csr_pending && !refresh_pending && (held_valid[0] || new_valid);
  assign take_held      = take_event && held_valid[0];
  assign take_new       = take_event && !held_valid[0];

  assign new_index = event_key[INDEX_W-1:0];

  always_comb begin
    if (take_held) begin
      read_key = held0_key;
    end else if (take_new) begin
      read_key = event_key;
    end else if (take_csr) begin
      read_key = KEY_W'(csr_index);
    end else begin
      read_key = KEY_W'(refresh_index);
    end
  end

  assign read_index = read_key[INDEX_W-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      csr_pending     <= 1'b0;
      refresh_pending <= 1'b0;
      refresh_index   <= '0;
    end else begin
      if (csr_start) begin
        csr_pending <= 1'b1;
      end else if (take_csr) begin
        csr_pending <= 1'b0;
      end

      if (refresh) begin
        refresh_pending <= 1'b1;
      end else if (take_refresh) begin
        refresh_pending <= 1'b0;
      end

      if (take_refresh) begin
        refresh_index <= refresh_index + 1'b1;
      end
    end
  end

  // ==========================================================================
  // SRAM port
  // ==========================================================================

  logic                      ram_enable;
  logic                      ram_write;
  logic [INDEX_W-1:0]        ram_address;
  logic [DATA_W-1:0]         ram_write_data;
  logic [DATA_W-1:0]         ram_read_data;
  logic [DATA_W-1:0]         csr_entry;
  logic                      ram_gated_clk;

  assign csr_entry = {csr_wdata[HEAD_W+COUNT_W-1:COUNT_W], epoch, csr_wdata[COUNT_W-1:0]};

  assign ram_enable = clearing || write_back || take_csr || take_refresh || take_event;
  assign ram_write  = clearing || write_back || take_csr_write;

  always_comb begin
    if (clearing) begin
      ram_address    = sweep_index;
      ram_write_data = '0;
    end else if (write_reserved) begin
      ram_address    = write_index;
      ram_write_data = write_result;
    end else begin
      ram_address    = take_csr ? csr_index : read_index;
      ram_write_data = csr_entry;
    end
  end

  // The macro's clock stops in every cycle without an access, because its
  // clock pin draws the same energy whether or not the chip enable is high.
  scrb_clock_gate u_gate_ram (
    .clk         (clk),
    .enable      (ram_enable),
    .test_enable (scan_en),
    .gated_clk   (ram_gated_clk)
  );

  if (ROW != 0) begin : g_row_ram
    scrb_sram_256x32 u_ram (
      .clk        (ram_gated_clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data),
      .read_data  (ram_read_data)
    );
  end else begin : g_bank_ram
    scrb_sram_64x21 u_ram (
      .clk        (ram_gated_clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data),
      .read_data  (ram_read_data)
    );
  end

  // ==========================================================================
  // Merging event buffer
  // ==========================================================================

  logic                      stay0_valid;
  logic                      stay1_valid;
  logic [KEY_W-1:0]          stay0_key;
  logic                      same_index0;
  logic                      same_index1;
  logic                      same_key0;
  logic                      same_key1;
  logic                      merge0;
  logic                      merge1;
  logic                      append0;
  logic                      append1;
  logic                      parked;
  logic [COUNT_W-1:0]        bumped0_count;
  logic [COUNT_W-1:0]        bumped1_count;
  logic [COUNT_W-1:0]        merged0_count;
  logic                      load0;
  logic                      load1;
  logic                      held0_clk;
  logic                      held1_clk;

  // Entries left after the head is issued
  assign stay0_valid = take_held ? held_valid[1] : held_valid[0];
  assign stay1_valid = !take_held && held_valid[1];
  assign stay0_key   = take_held ? held1_key : held0_key;

  // Compares and increments of both entries are formed before the slot
  // decision is known, which only selects among them.
  assign same_index0   = held0_key[INDEX_W-1:0] == new_index;
  assign same_index1   = held1_key[INDEX_W-1:0] == new_index;
  assign same_key0     = held0_key == event_key;
  assign same_key1     = held1_key == event_key;
  assign bumped0_count = (&held0_count) ? held0_count : held0_count + 1'b1;
  assign bumped1_count = (&held1_count) ? held1_count : held1_count + 1'b1;
  assign merged0_count = take_held ? bumped1_count : bumped0_count;

  // A new event merges only into the youngest entry for its SRAM entry, and
  // only when that entry has the same row tag, so that order is kept.
  always_comb begin
    if (take_held) begin
      merge1 = 1'b0;
      merge0 = new_valid && held_valid[1] && same_index1 && same_key1;
    end else begin
      merge1 = new_valid && held_valid[1] && same_index1 && same_key1;
      merge0 = new_valid && held_valid[0] && !(held_valid[1] && same_index1) && same_index0 && same_key0;
    end
  end

  assign append0 = new_valid && !take_new && !merge0 && !merge1 && !stay0_valid;
  assign append1 = new_valid && !take_new && !merge0 && !merge1 && stay0_valid && !stay1_valid;
  assign parked  = take_new || merge0 || merge1 || append0 || append1;

  assign event_drop = event_valid && !parked;

  assign load0 = take_held || append0 || merge0;
  assign load1 = append1 || merge1;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 2'b00;
    end else begin
      held_valid[0] <= stay0_valid || append0;
      held_valid[1] <= stay1_valid || append1;
    end
  end

  scrb_clock_gate u_gate_held0 (
    .clk         (clk),
    .enable      (load0),
    .test_enable (scan_en),
    .gated_clk   (held0_clk)
  );

  always_ff @(posedge held0_clk) begin
    if (append0) begin
      held0_key    <= event_key;
      held0_count  <= COUNT_W'(1);
      held0_addr   <= event_addr;
      held0_device <= event_device;
    end else if (merge0) begin
      held0_key    <= stay0_key;
      held0_count  <= merged0_count;
      held0_addr   <= event_addr;
      held0_device <= event_device;
    end else begin
      held0_key    <= held1_key;
      held0_count  <= held1_count;
      held0_addr   <= held1_addr;
      held0_device <= held1_device;
    end
  end

  scrb_clock_gate u_gate_held1 (
    .clk         (clk),
    .enable      (load1),
    .test_enable (scan_en),
    .gated_clk   (held1_clk)
  );

  always_ff @(posedge held1_clk) begin
    if (append1) begin
      held1_count <= COUNT_W'(1);
    end else begin
      held1_count <= bumped1_count;
    end
    held1_key    <= event_key;
    held1_addr   <= event_addr;
    held1_device <= event_device;
  end

  // ==========================================================================
  // Fetch: read data on the SRAM output
  // ==========================================================================

  logic                      fetch_valid;
  logic                      fetch_update;
  logic                      fetch_event;
  logic                      fetch_read;
  logic [KEY_W-1:0]          fetch_key;
  logic [COUNT_W-1:0]        fetch_count;
  logic [33:0]               fetch_addr;
  logic [3:0]                fetch_device;
  logic [INDEX_W-1:0]        fetch_index;
  logic                      take_read;
  logic                      fetch_clk;

  assign take_read   = take_event || take_refresh || (take_csr && !csr_write);
  assign fetch_index = fetch_key[INDEX_W-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid  <= 1'b0;
      fetch_update <= 1'b0;
      fetch_event  <= 1'b0;
      fetch_read   <= 1'b0;
    end else begin
      fetch_valid  <= take_read;
      fetch_update <= take_event || take_refresh;
      fetch_event  <= take_event;
      fetch_read   <= take_csr && !csr_write;
    end
  end

  scrb_clock_gate u_gate_fetch (
    .clk         (clk),
    .enable      (take_read),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_key <= read_key;
    if (take_held) begin
      fetch_count  <= held0_count;
      fetch_addr   <= held0_addr;
      fetch_device <= held0_device;
    end else begin
      fetch_count  <= COUNT_W'(take_new);
      fetch_addr   <= event_addr;
      fetch_device <= event_device;
    end
  end

  // ==========================================================================
  // Calculate: decay, increment and threshold
  // ==========================================================================

  logic                      calc_valid;
  logic                      calc_update;
  logic                      calc_event;
  logic                      calc_read;
  logic                      calc_kill;
  logic [KEY_W-1:0]          calc_key;
  logic [COUNT_W-1:0]        calc_count;
  logic [33:0]               calc_addr;
  logic [3:0]                calc_device;
  logic [DATA_W-1:0]         calc_base;
  logic [COUNT_W-1:0]        calc_need;
  logic [COUNT_W-1:0]        calc_threshold;
  logic                      calc_armed;
  logic [INDEX_W-1:0]        calc_index;
  logic [DATA_W-1:0]         result;
  logic                      kill_fetch;
  logic                      kill_calc;
  logic                      forward_result;
  logic                      forward_write;
  logic [COUNT_W-1:0]        fetch_need;
  logic                      calc_clk;

  assign calc_index = calc_key[INDEX_W-1:0];
  assign calc_armed = calc_threshold != '0;

  // A register write cancels the updates already reading its entry
  assign kill_fetch = take_csr_write && fetch_valid && fetch_index == csr_index;
  assign kill_calc  = take_csr_write && calc_valid && calc_index == csr_index;

  // Lowest count before the increment that reaches the threshold
  assign fetch_need = (threshold > fetch_count) ? threshold - fetch_count : '0;

  // The two updates ahead of this read on the same entry, the one calculated
  // now and the one written now, are forwarded as the read data is
  // registered. The calculation then starts from a register, and the late
  // result only passes one more multiplexer.
  assign forward_result = calc_valid && calc_update && !calc_kill && !kill_calc && fetch_index == calc_index;
  assign forward_write  = write_back && fetch_index == write_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      calc_valid  <= 1'b0;
      calc_update <= 1'b0;
      calc_event  <= 1'b0;
      calc_read   <= 1'b0;
      calc_kill   <= 1'b0;
    end else begin
      calc_valid  <= fetch_valid;
      calc_update <= fetch_update;
      calc_event  <= fetch_event;
      calc_read   <= fetch_read;
      calc_kill   <= kill_fetch;
    end
  end

  scrb_clock_gate u_gate_calc (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (calc_clk)
  );

  always_ff @(posedge calc_clk) begin
    calc_key       <= fetch_key;
    calc_count     <= fetch_count;
    calc_addr      <= fetch_addr;
    calc_device    <= fetch_device;
    calc_need      <= fetch_need;
    calc_threshold <= threshold;
    if (forward_result) begin
      calc_base <= result;
    end else if (forward_write) begin
      calc_base <= write_result;
    end else begin
      calc_base <= ram_read_data;
    end
  end

  logic [HEAD_W-1:0]         base_head;
  logic [EPOCH_W-1:0]        base_epoch;
  logic [COUNT_W-1:0]        base_count;
  logic [COUNT_W-1:0]        decayed;
  logic                      hit;
  logic [COUNT_W-1:0]        new_count;
  logic                      reach;
  logic [HEAD_W-1:0]         event_head;
  logic                      alarm;

  assign base_head  = calc_base[DATA_W-1:DATA_W-HEAD_W];
  assign base_epoch = calc_base[COUNT_W+EPOCH_W-1:COUNT_W];
  assign base_count = calc_base[COUNT_W-1:0];

  // The age (epoch - base_epoch) wraps modulo 2^EPOCH_W. Rather than subtract
  // it first, each sum below adds base_epoch - epoch directly, and the wrap
  // (base_epoch > epoch) moves the compare point up by 2^EPOCH_W. This needs
  // COUNT_W == EPOCH_W, as in both counter SRAMs.
  logic                      wrap;
  logic [SUM_W-1:0]          remain;
  logic [SUM_W-1:0]          raised;
  logic [SUM_W-1:0]          margin;
  logic                      empty;
  logic                      over;

  assign wrap = base_epoch > epoch;

  assign remain = SUM_W'(base_count) + SUM_W'(base_epoch) - SUM_W'(epoch);
  assign raised = SUM_W'(base_count) + SUM_W'(base_epoch) + SUM_W'(calc_count) - SUM_W'(epoch);
  assign margin = SUM_W'(base_count) + SUM_W'(base_epoch) - SUM_W'(epoch) - SUM_W'(calc_need);

  // remain < 2^EPOCH_W * wrap
  assign empty   = remain[SUM_W-1] || (wrap && !remain[EPOCH_W] && !remain[EPOCH_W+1]);
  assign decayed = empty ? '0 : remain[COUNT_W-1:0];

  // raised >= 2^COUNT_W * (1 + wrap), given that remain is not empty
  assign over = raised[EPOCH_W+2] || raised[EPOCH_W+1] || (!wrap && raised[EPOCH_W]);

  always_comb begin
    if (!hit || empty) begin
      new_count = calc_count;
      reach     = calc_need == '0;
    end else begin
      new_count = over ? '1 : raised[COUNT_W-1:0];
      reach     = !margin[SUM_W-1] && (!wrap || margin[EPOCH_W]);
    end
  end

  if (ROW != 0) begin : g_row_rule
    // Valid entry with the same tag, else the row replaces it
    logic [SUM_W-1:0] short;
    logic             below;

    assign short      = SUM_W'(base_count) + SUM_W'(base_epoch) - SUM_W'(epoch) - SUM_W'(calc_threshold);
    assign hit        = base_head[HEAD_W-1] && base_head[HEAD_W-2:0] == calc_key[KEY_W-1:INDEX_W];
    assign below      = !hit || empty || short[SUM_W-1] || (wrap && !short[EPOCH_W]);
    assign event_head = {1'b1, calc_key[KEY_W-1:INDEX_W]};
    assign alarm      = calc_armed && below && reach;
  end else begin : g_bank_rule
    // Sticky flag in the top bit
    assign hit        = 1'b1;
    assign event_head = base_head | (calc_armed && reach);
    assign alarm      = calc_armed && !base_head[0] && reach;
  end

  always_comb begin
    if (calc_event) begin
      result = {event_head, epoch, new_count};
    end else if (calc_update) begin
      result = {base_head, epoch, decayed};
    end else begin
      result = {base_head, {EPOCH_W{1'b0}}, decayed};
    end
  end

  // ==========================================================================
  // Write: update back to the SRAM, read answer and alarm
  // ==========================================================================

  logic                      write_read;
  logic                      write_alarm;
  logic [33:0]               write_addr;
  logic [3:0]                write_device;
  logic                      write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid  <= 1'b0;
      write_update <= 1'b0;
      write_read   <= 1'b0;
      write_kill   <= 1'b0;
      write_alarm  <= 1'b0;
    end else begin
      write_valid  <= calc_valid;
      write_update <= calc_update;
      write_read   <= calc_read;
      write_kill   <= calc_kill || kill_calc;
      write_alarm  <= calc_valid && calc_event && alarm;
    end
  end

  scrb_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (calc_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_index  <= calc_index;
    write_result <= result;
    write_addr   <= calc_addr;
    write_device <= calc_device;
  end

  assign csr_done     = take_csr_write || (write_valid && write_read);
  assign csr_rdata    = write_result;
  assign alarm_valid  = write_alarm;
  assign alarm_addr   = write_addr;
  assign alarm_device = write_device;

endmodule
