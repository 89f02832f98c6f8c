// ----------------------------------------------------------------------------
// induct_track.sv  SRAM macro models with one tracked word
// ----------------------------------------------------------------------------

// The miter holds one instance of this module named u_track, which every
// model below reaches by that name. Its ports are the free values of the
// models: the tracked address (constant, chosen by the solver), the read data
// of the other addresses, and both copies' SRAM addresses.
module induct_track (
  input  logic [7:0]    tracked_address,
  input  logic [7:0]    reference_address,
  input  logic [7:0]    grade_address,
  input  logic [255:0]  shared_data,
  input  logic [255:0]  grade_data
);

  logic split;

  assign split = reference_address != grade_address;

endmodule

// Only the word at the tracked address is stored, and a read of any other
// address returns a free value. The miter proves both copies' tracked words
// equal, and as the tracked address is any address, the memories are then
// equal at every address. Two reads of the same address in one cycle can
// therefore share one free value. Reads of different addresses must not, so
// the grade's copy then takes a value of its own. It is the copy whose
// address is the grade's address.
module induct_track_sram #(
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

  logic [WIDTH-1:0]  tracked_word;
  logic              tracked;
  logic              own_data;
  logic [WIDTH-1:0]  other_word;

  assign tracked    = addr_in == u_track.tracked_address[ADDR_W-1:0];
  assign own_data   = u_track.split && addr_in == u_track.grade_address[ADDR_W-1:0];
  assign other_word = own_data ? u_track.grade_data[WIDTH-1:0] : u_track.shared_data[WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (ce_in && we_in && tracked) begin
      tracked_word <= wd_in;
    end
  end

  // A write leaves rd_out unchanged, as in the models of macros/
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= tracked ? tracked_word : other_word;
    end
  end

endmodule

// ============================================================================
// Macros
// ============================================================================

module fakeram7_64x21 (
  output logic [20:0]   rd_out,
  input  logic [5:0]    addr_in,
  input  logic          we_in,
  input  logic [20:0]   wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  induct_track_sram #(.WIDTH(21), .ADDR_W(6)) u_model (.*);

endmodule

module fakeram7_256x32 (
  output logic [31:0]   rd_out,
  input  logic [7:0]    addr_in,
  input  logic          we_in,
  input  logic [31:0]   wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  induct_track_sram #(.WIDTH(32), .ADDR_W(8)) u_model (.*);

endmodule

module fakeram7_64x256 (
  output logic [255:0]  rd_out,
  input  logic [5:0]    addr_in,
  input  logic          we_in,
  input  logic [255:0]  wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  induct_track_sram #(.WIDTH(256), .ADDR_W(6)) u_model (.*);

endmodule
