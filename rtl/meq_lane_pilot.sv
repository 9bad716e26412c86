// ----------------------------------------------------------------------------
// meq_lane_pilot.sv    Pilot window, pilot flags and pilot error
// ----------------------------------------------------------------------------

module meq_lane_pilot
  import meq_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic                                          scan_en,
  input  logic                                          beat_valid,
  input  logic                                          pilot_strobe,
  input  logic                                          pilot_bit,
  input  logic [RAILS-1:0][N_TAPS+5:0][SAMPLE_BITS-1:0] window,
  input  logic [1:0]                                    pilot_slot,
  input  logic [6:0]                                    pilot_amp,
  input  logic [SYMBOLS-1:0][SYMBOL_BITS-1:0]           symbols,
  input  logic                                          commit,
  output logic [TAPS-1:0][SAMPLE_BITS-1:0]              pilot_window,
  output logic [ERROR_BITS-1:0]                         error,
  output logic                                          error_flag,
  output logic                                          update_flag
);

  logic                             window_clk;
  logic                             error_clk;
  logic                             window_load;
  logic [TAPS-1:0][SAMPLE_BITS-1:0] window_next;
  logic                             pilot_sign;
  logic                             product_flag;
  logic                             partial_flag;
  logic                             symbol_flag;
  logic signed [ERROR_BITS-1:0]     amplitude;
  logic signed [ERROR_BITS-1:0]     target;
  logic signed [ERROR_BITS-1:0]     estimate;

  // ==========================================================================
  // Pilot window XW
  // ==========================================================================

  // One holding register is enough because pilots are at least 8 valid beats
  // apart and the window is last read at the U edge, 4 cycles after loading.
  assign window_load = beat_valid & pilot_strobe;

  always_comb begin
    for (int r = 0; r < RAILS; r++) begin
      for (int t = 0; t < N_TAPS; t++) begin
        window_next[r * N_TAPS + t] = window[r][HISTORY + 2 * pilot_slot - t];
      end
    end
  end

  meq_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    pilot_window <= window_next;
    pilot_sign   <= pilot_bit;
  end

  // ==========================================================================
  // Pilot flags M, A1, Y, E and U
  // ==========================================================================

  // A commit drops every flag it would load, so no update formed with the
  // old taps reaches the new ones.
  always_ff @(posedge clk) begin
    if (reset) begin
      product_flag <= 1'b0;
      partial_flag <= 1'b0;
      symbol_flag  <= 1'b0;
      error_flag   <= 1'b0;
      update_flag  <= 1'b0;
    end
    else begin
      product_flag <= window_load & ~commit;
      partial_flag <= product_flag & ~commit;
      symbol_flag  <= partial_flag & ~commit;
      error_flag   <= symbol_flag & ~commit;
      update_flag  <= error_flag & ~commit;
    end
  end

  // ==========================================================================
  // Pilot error E
  // ==========================================================================

  assign amplitude = ERROR_BITS'(pilot_amp);
  assign target    = pilot_sign ? -amplitude : amplitude;
  assign estimate  = ERROR_BITS'($signed(symbols[pilot_slot]));

  meq_clock_gate u_error_gate (
    .clk       (clk),
    .enable    (symbol_flag),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error <= target - estimate;
  end

endmodule
