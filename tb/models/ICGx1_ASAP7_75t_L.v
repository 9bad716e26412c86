// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.v    Simulation model of the kit's clock gate
// ----------------------------------------------------------------------------

// The enable is taken at the falling edge, which matches the cell's latch in a
// zero-delay simulation and avoids a race between the latch and the flops.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg open;

  always @(negedge CLK)
    open <= ENA | SE;

  assign GCLK = CLK & open;

endmodule
