// ----------------------------------------------------------------------------
// meq_slice_input.sv    S0 input registers beside the sample pins
// ----------------------------------------------------------------------------

module meq_slice_input
  import meq_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic [BEAT_BITS-1:0] smp_data,
  input  logic                 smp_valid,
  input  logic                 smp_frame,

  output logic [BEAT_BITS-1:0] beat_data,
  output logic                 beat_valid,
  output logic                 beat_frame
);

  logic data_clk;

  // Sample beat
  meq_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (smp_valid),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= smp_data;
  end

  // Valid and frame marker
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_frame <= 1'b0;
    end
    else begin
      beat_valid <= smp_valid;
      beat_frame <= smp_valid & smp_frame;
    end
  end

endmodule
