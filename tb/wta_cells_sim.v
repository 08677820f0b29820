// ----------------------------------------------------------------------------
// wta_cells_sim.v  Kit cells of the RTL for the white-box bench
// ----------------------------------------------------------------------------

module INVx1_ASAP7_75t_R (output Y, input A);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

// enable latched while the clock is low
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
  reg open_latch;
  always_latch
    if (!CLK)
      open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule
