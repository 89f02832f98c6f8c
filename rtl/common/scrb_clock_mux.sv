// ----------------------------------------------------------------------------
// scrb_clock_mux.sv  Test-mode clock multiplexer
// ----------------------------------------------------------------------------

module scrb_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  // The kit has no two-input multiplexer. An AO22 with an inverted select
  // stands in, and fixed cells keep the clock path out of logic
  // optimization and give the constraints stable pin names.
  logic func_select;

  INVx2_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (func_clk),
    .A2 (func_select),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
