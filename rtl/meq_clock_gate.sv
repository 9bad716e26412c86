// ----------------------------------------------------------------------------
// meq_clock_gate.sv    Clock gate wrapper around the kit's ICG
// ----------------------------------------------------------------------------

module meq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // The reset opens the gate so that every gated register takes its reset value.
  logic open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
