// ----------------------------------------------------------------------------
// long_branch_top.v  Six long-branch partitions in a chain with two registers
// ----------------------------------------------------------------------------

module scrb_top (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_trunk;
  wire top_q;
  wire [5:0] chain;

  BUFx4_ASAP7_75t_L clock_root (.A(clk), .Y(clk_trunk));

  DFFHQNx1_ASAP7_75t_L top_first (.CLK(clk_trunk), .D(d), .QN(top_q));

  scrb_subch u_subch0 (.clk(clk_trunk), .d(top_q), .q(chain[0]));
  scrb_subch u_subch1 (.clk(clk_trunk), .d(chain[0]), .q(chain[1]));
  scrb_subch u_subch2 (.clk(clk_trunk), .d(chain[1]), .q(chain[2]));
  scrb_subch u_subch3 (.clk(clk_trunk), .d(chain[2]), .q(chain[3]));
  scrb_subch u_subch4 (.clk(clk_trunk), .d(chain[3]), .q(chain[4]));
  scrb_subch u_subch5 (.clk(clk_trunk), .d(chain[4]), .q(chain[5]));

  DFFHQNx1_ASAP7_75t_L top_last (.CLK(clk_trunk), .D(chain[5]), .QN(q));
endmodule
