// ======================================================================
// icg_cell.v               ASAP7 clock gate model for Icarus
// ======================================================================

`timescale 1ns/1ps

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // Latch open while the clock is low
  always @*
    if (CLK == 1'b0)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
