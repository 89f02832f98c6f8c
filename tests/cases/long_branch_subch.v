// ----------------------------------------------------------------------------
// long_branch_subch.v  Partition whose second register hangs eight buffers late
// ----------------------------------------------------------------------------

module scrb_subch (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_root;
  wire clk_fast;
  wire [8:0] clk_slow;
  wire first_q;

  BUFx4_ASAP7_75t_L clock_root (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_L clock_fast (.A(clk_root), .Y(clk_fast));

  assign clk_slow[0] = clk_root;
  BUFx2_ASAP7_75t_L clock_slow_1 (.A(clk_slow[0]), .Y(clk_slow[1]));
  BUFx2_ASAP7_75t_L clock_slow_2 (.A(clk_slow[1]), .Y(clk_slow[2]));
  BUFx2_ASAP7_75t_L clock_slow_3 (.A(clk_slow[2]), .Y(clk_slow[3]));
  BUFx2_ASAP7_75t_L clock_slow_4 (.A(clk_slow[3]), .Y(clk_slow[4]));
  BUFx2_ASAP7_75t_L clock_slow_5 (.A(clk_slow[4]), .Y(clk_slow[5]));
  BUFx2_ASAP7_75t_L clock_slow_6 (.A(clk_slow[5]), .Y(clk_slow[6]));
  BUFx2_ASAP7_75t_L clock_slow_7 (.A(clk_slow[6]), .Y(clk_slow[7]));
  BUFx2_ASAP7_75t_L clock_slow_8 (.A(clk_slow[7]), .Y(clk_slow[8]));

  DFFHQNx1_ASAP7_75t_L first (.CLK(clk_fast), .D(d), .QN(first_q));
  DFFHQNx1_ASAP7_75t_L second (.CLK(clk_slow[8]), .D(first_q), .QN(q));
endmodule
