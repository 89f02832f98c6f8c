// ----------------------------------------------------------------------------
// scrb_stats.sv  Saturating statistics counters
// ----------------------------------------------------------------------------

module scrb_stats #(
  parameter int COUNT = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [COUNT-1:0][1:0]   increment,
  input  logic [COUNT-1:0]        clear,
  output logic [COUNT-1:0][31:0]  value
);

  logic [COUNT-1:0][1:0] pending;
  logic [COUNT-1:0]      value_clk;

  // Increments are registered first, to keep the drop logic of the counter
  // engines off the 32-bit adders.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= increment;
    end
  end

  // A clearing write wins over an increment in the same cycle
  for (genvar i = 0; i < COUNT; i++) begin : g_stat
    logic [31:0] count;
    logic [32:0] sum;

    assign sum = {1'b0, count} + {31'd0, pending[i]};

    scrb_clock_gate u_gate_value (
      .clk         (clk),
      .enable      (rst || clear[i] || pending[i] != 2'd0),
      .test_enable (scan_en),
      .gated_clk   (value_clk[i])
    );

    always_ff @(posedge value_clk[i]) begin
      if (rst || clear[i]) begin
        count <= 32'd0;
      end else if (sum[32]) begin
        count <= 32'hFFFF_FFFF;
      end else begin
        count <= sum[31:0];
      end
    end

    assign value[i] = count;
  end

endmodule
