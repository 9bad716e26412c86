// ----------------------------------------------------------------------------
// meq_corr_output.sv    Tap selection, scaling and tap output
// ----------------------------------------------------------------------------

module meq_corr_output
  import meq_pkg::*;
(
  input  logic                                                   clk,
  input  logic                                                   reset,
  input  logic                                                   scan_en,

  // Pass end and configuration
  input  logic                                                   pass_done,
  input  logic [3:0]                                             mf_shift,

  // Accumulators
  input  logic [RAILS-1:0][RAILS-1:0][N_TAPS-1:0][CORR_BITS-1:0] acc,

  // Tap output
  output logic                                                   tl_valid,
  output logic [4:0]                                             tl_index,
  output logic [RAILS*TAP_BITS-1:0]                              tl_data,
  output logic                                                   tl_commit
);

  localparam int LIMIT = 2 ** (TAP_BITS - 1) - 1;

  logic [TAPS-1:0]                           pick;
  logic [4:0]                                pick_index;
  logic                                      unloading;
  logic                                      commit_due;
  logic [RAILS-1:0][CORR_BITS-1:0]           chosen;
  logic [RAILS-1:0][TAP_BITS-1:0]            scaled;
  logic                                      data_clk;

  // ==========================================================================
  // Tap pointer
  // ==========================================================================

  // One-hot pointer, tap i = r * N + t, starting the cycle after the last sum
  always_ff @(posedge clk) begin
    if (reset) begin
      pick       <= '0;
      pick_index <= '0;
      unloading  <= 1'b0;
      commit_due <= 1'b0;
    end
    else begin
      if (pass_done) begin
        pick       <= TAPS'(1);
        pick_index <= '0;
        unloading  <= 1'b1;
      end
      else if (unloading) begin
        pick       <= pick << 1;
        pick_index <= pick_index + 5'd1;
        unloading  <= ~pick[TAPS-1];
      end
      commit_due <= pick[TAPS-1];
    end
  end

  // ==========================================================================
  // Selection and scaling
  // ==========================================================================

  // Tap t of filter r comes from correlation lag N - 1 - t
  always_comb begin
    chosen = '0;
    for (int r = 0; r < RAILS; r++) begin
      for (int t = 0; t < N_TAPS; t++) begin
        for (int j = 0; j < RAILS; j++) begin
          chosen[j] = chosen[j] | (acc[r][j][N_TAPS-1-t] & {CORR_BITS{pick[r*N_TAPS+t]}});
        end
      end
    end
  end

  always_comb begin
    logic signed [CORR_BITS-1:0] shifted;
    for (int j = 0; j < RAILS; j++) begin
      shifted = $signed(chosen[j]) >>> mf_shift;
      if (shifted > CORR_BITS'(LIMIT)) begin
        scaled[j] = TAP_BITS'(LIMIT);
      end
      else if (shifted < -CORR_BITS'(LIMIT + 1)) begin
        scaled[j] = TAP_BITS'(-LIMIT - 1);
      end
      else begin
        scaled[j] = shifted[TAP_BITS-1:0];
      end
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  meq_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (unloading),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (reset) begin
      tl_index <= '0;
      tl_data  <= '0;
    end
    else begin
      tl_index <= pick_index;
      tl_data  <= scaled;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tl_valid  <= 1'b0;
      tl_commit <= 1'b0;
    end
    else begin
      tl_valid  <= unloading;
      tl_commit <= commit_due;
    end
  end

endmodule
