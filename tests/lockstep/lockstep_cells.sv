// ----------------------------------------------------------------------------
// lockstep_cells.sv  Two-state models of the kit cells in the RTL
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module AO22x2_ASAP7_75t_R (
  output wire Y,
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module BUFx4_ASAP7_75t_R (
  output wire Y,
  input  wire A
);
  assign Y = A;
endmodule

module INVx2_ASAP7_75t_R (
  output wire Y,
  input  wire A
);
  assign Y = ~A;
endmodule

// Latch open while CLK is low
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;
endmodule
