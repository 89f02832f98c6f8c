// ----------------------------------------------------------------------------
// scrb_csr_master.sv  Register bus master to the partitions
// ----------------------------------------------------------------------------

module scrb_csr_master #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Access from the register file
  input  logic                   start,
  input  logic [2:0]             lane,
  output logic                   done,
  output logic [31:0]            rdata,

  // Lane ports
  output logic [LANES-1:0]       req_valid,
  input  logic [LANES-1:0]       rsp_valid,
  input  logic [LANES-1:0][31:0] rsp_rdata
);

  // One request is outstanding at a time, and only the addressed lane's
  // response ends it.
  logic       waiting;
  logic [2:0] target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      waiting   <= 1'b0;
      target    <= '0;
    end else begin
      req_valid <= '0;
      if (start) begin
        req_valid[lane] <= 1'b1;
        waiting         <= 1'b1;
        target          <= lane;
      end else if (done) begin
        waiting <= 1'b0;
      end
    end
  end

  assign done  = waiting && rsp_valid[target];
  assign rdata = rsp_rdata[target];

endmodule
