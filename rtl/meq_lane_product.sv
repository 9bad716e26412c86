// ----------------------------------------------------------------------------
// meq_lane_product.sv    Product stage M of the lane FIR bank
// ----------------------------------------------------------------------------

module meq_lane_product
  import meq_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic                                          scan_en,
  input  logic                                          beat_valid,
  input  logic [RAILS-1:0][N_TAPS+5:0][SAMPLE_BITS-1:0] window,
  input  logic [TAPS-1:0][TAP_BITS-1:0]                 taps,
  output logic                                          product_valid,
  output logic [SYMBOLS-1:0][2*N_TAPS-1:0][PROD_BITS:0] pair_sums
);

  // Two products of neighboring tap indices are added before the register,
  // which halves the stage's flip-flops and takes one level off the tree.
  localparam int PAIRS = 2 * N_TAPS;

  logic                                       product_clk;
  logic [SYMBOLS-1:0][PAIRS-1:0][PROD_BITS:0] pair_next;

  // ==========================================================================
  // Products w[r][t] * x_r[8b + 2k - t]
  // ==========================================================================

  for (genvar k = 0; k < SYMBOLS; k++) begin : g_symbol
    for (genvar q = 0; q < PAIRS; q++) begin : g_pair
      localparam int LOW       = 2 * q;
      localparam int HIGH      = 2 * q + 1;
      localparam int LOW_RAIL  = LOW / N_TAPS;
      localparam int HIGH_RAIL = HIGH / N_TAPS;
      localparam int LOW_AT    = HISTORY + 2 * k - LOW % N_TAPS;
      localparam int HIGH_AT   = HISTORY + 2 * k - HIGH % N_TAPS;

      logic signed [PROD_BITS-1:0] product_low;
      logic signed [PROD_BITS-1:0] product_high;

      assign product_low     = $signed(taps[LOW]) * $signed(window[LOW_RAIL][LOW_AT]);
      assign product_high    = $signed(taps[HIGH]) * $signed(window[HIGH_RAIL][HIGH_AT]);
      assign pair_next[k][q] = product_low + product_high;
    end
  end

  // ==========================================================================
  // Register M
  // ==========================================================================

  meq_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    pair_sums <= pair_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end
    else begin
      product_valid <= beat_valid;
    end
  end

endmodule
