// ----------------------------------------------------------------------------
// scrb_patrol_fwd.sv  Patrol offer FIFO from walker to controller
// ----------------------------------------------------------------------------

module scrb_patrol_fwd (
  input  logic          clk,
  input  logic          rst,

  // Walker offers
  input  logic          walk_valid,
  output logic          walk_ready,
  input  logic [33:0]   walk_addr,

  // Controller requests
  output logic          pat_valid,
  input  logic          pat_ready,
  output logic [33:0]   pat_addr
);

  logic          push;
  logic          pop;
  logic          head_free;
  logic          spare_valid;
  logic [33:0]   spare_addr;
  logic [1:0]    held_level;

  // The head entry is the pat_* port register, the spare entry sits behind it
  assign push      = walk_valid && walk_ready;
  assign pop       = pat_valid && pat_ready;
  assign head_free = !pat_valid || pop;

  // Ready ignores the pop of this cycle, so pat_ready from the south edge never
  // reaches the walk_ready register at the north edge
  assign held_level = 2'(pat_valid) + 2'(spare_valid) + 2'(push);

  always_ff @(posedge clk) begin
    if (rst) begin
      pat_valid   <= 1'b0;
      spare_valid <= 1'b0;
      walk_ready  <= 1'b0;
    end else begin
      if (head_free) begin
        pat_valid   <= spare_valid || push;
        spare_valid <= spare_valid && push;
      end else begin
        spare_valid <= spare_valid || push;
      end
      walk_ready <= held_level < 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pat_addr <= '0;
    end else if (head_free && (spare_valid || push)) begin
      pat_addr <= spare_valid ? spare_addr : walk_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (push && !(head_free && !spare_valid)) begin
      spare_addr <= walk_addr;
    end
  end

endmodule
