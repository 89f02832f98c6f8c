// ----------------------------------------------------------------------------
// induct_sram.sv  SRAM macro models for the proofs
// ----------------------------------------------------------------------------

// These behave as the simulation models in macros/, a write leaving rd_out
// unchanged. Each word is a register of its own with its own address
// compare, and the read is an AND-OR of the words, so that the solver sees
// no array and no wide shifter.
module induct_sram #(
  parameter int WORDS  = 64,
  parameter int WIDTH  = 21,
  parameter int ADDR_W = 6
) (
  input  logic               clk,
  input  logic               ce_in,
  input  logic               we_in,
  input  logic [ADDR_W-1:0]  addr_in,
  input  logic [WIDTH-1:0]   wd_in,
  output logic [WIDTH-1:0]   rd_out
);

  logic [WORDS-1:0][WIDTH-1:0] memory;
  logic [WIDTH-1:0]            selected;

  for (genvar i = 0; i < WORDS; i++) begin : g_word
    always_ff @(posedge clk) begin
      if (ce_in && we_in && addr_in == ADDR_W'(i)) begin
        memory[i] <= wd_in;
      end
    end
  end

  always_comb begin
    selected = '0;
    for (int i = 0; i < WORDS; i++) begin
      selected |= {WIDTH{addr_in == ADDR_W'(i)}} & memory[i];
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= selected;
    end
  end

endmodule

module fakeram7_64x21 (
  output logic [20:0]  rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [20:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  induct_sram #(.WORDS(64), .WIDTH(21), .ADDR_W(6)) u_model (.*);

endmodule

module fakeram7_256x32 (
  output logic [31:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [31:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  induct_sram #(.WORDS(256), .WIDTH(32), .ADDR_W(8)) u_model (.*);

endmodule
