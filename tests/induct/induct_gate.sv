// ----------------------------------------------------------------------------
// induct_gate.sv  SRAM clock gate against the ungated SRAM
// ----------------------------------------------------------------------------

module induct_gate #(
  parameter int WORDS  = 64,
  parameter int WIDTH  = 21,
  parameter int ADDR_W = 6
) (
  input  logic               formal_clock,
  input  logic               enable,
  input  logic               write,
  input  logic [ADDR_W-1:0]  address,
  input  logic [WIDTH-1:0]   write_data,
  input  logic               test_enable,
  input  logic [WIDTH-1:0]   shared_data
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each step of the solver is half a clock period
  logic  clk = 1'b0;
  logic  gated_clk;

  always_ff @(posedge formal_clock) begin
    clk <= !clk;
  end

  // The test enable is left free. An open gate only adds edges at which the
  // chip enable is low, which the SRAM ignores.
  scrb_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Tracked SRAM word
  // ==========================================================================

  // The script takes away the initial value of this register, so the solver
  // chooses the address, and it never changes.
  logic [ADDR_W-1:0]  tracked_address;

  always_ff @(posedge formal_clock) begin
    tracked_address <= tracked_address;
  end

  induct_track u_track (
    .tracked_address   (8'(tracked_address)),
    .reference_address (8'(address)),
    .grade_address     (8'(address)),
    .shared_data       (256'(shared_data)),
    .grade_data        ('0)
  );

  // ==========================================================================
  // Both SRAMs
  // ==========================================================================

  // The reference is clocked by clk as in release 2.0, the other copy by the
  // gate, and both take the same chip enable.
  logic [WIDTH-1:0]  reference_read_data;
  logic [WIDTH-1:0]  gated_read_data;

  if (WIDTH == 256) begin : g_wide
    scrb_sram_64x256 u_reference (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (reference_read_data)
    );

    scrb_sram_64x256 u_gated (
      .clk        (gated_clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (gated_read_data)
    );
  end else if (WORDS == 256) begin : g_row
    scrb_sram_256x32 u_reference (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (reference_read_data)
    );

    scrb_sram_256x32 u_gated (
      .clk        (gated_clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (gated_read_data)
    );
  end else begin : g_bank
    scrb_sram_64x21 u_reference (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (reference_read_data)
    );

    scrb_sram_64x21 u_gated (
      .clk        (gated_clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (gated_read_data)
    );
  end

  // ==========================================================================
  // Read data and tracked words
  // ==========================================================================

  always_comb begin
    assert (reference_read_data == gated_read_data);
  end

  if (WIDTH == 256) begin : g_wide_word
    always_comb begin
      assert (g_wide.u_reference.u_ram.u_model.tracked_word == g_wide.u_gated.u_ram.u_model.tracked_word);
    end
  end else if (WORDS == 256) begin : g_row_word
    always_comb begin
      assert (g_row.u_reference.u_ram.u_model.tracked_word == g_row.u_gated.u_ram.u_model.tracked_word);
    end
  end else begin : g_bank_word
    always_comb begin
      assert (g_bank.u_reference.u_ram.u_model.tracked_word == g_bank.u_gated.u_ram.u_model.tracked_word);
    end
  end

endmodule
