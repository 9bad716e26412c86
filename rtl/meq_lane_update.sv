// ----------------------------------------------------------------------------
// meq_lane_update.sv    LMS update products and tap accumulators
// ----------------------------------------------------------------------------

module meq_lane_update
  import meq_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic [TAPS-1:0][SAMPLE_BITS-1:0] pilot_window,
  input  logic [ERROR_BITS-1:0]            error,
  input  logic                             error_flag,
  input  logic                             update_flag,
  input  logic [3:0]                       mu,
  input  logic                             lms_en,
  input  logic                             commit,
  input  logic [TAPS-1:0][TAP_BITS-1:0]    shadow,
  output logic [TAPS-1:0][TAP_BITS-1:0]    taps
);

  localparam int FRACTION_BITS = ACC_BITS - TAP_BITS;

  logic                           update_clk;
  logic                           accumulator_clk;
  logic                           accumulator_load;
  logic [TAPS-1:0][PROD_BITS-1:0] update_next;
  logic [TAPS-1:0][PROD_BITS-1:0] updates;
  logic [TAPS-1:0][ACC_BITS-1:0]  accumulator_next;
  logic [TAPS-1:0][ACC_BITS-1:0]  accumulators;

  // ==========================================================================
  // Update products U
  // ==========================================================================

  for (genvar i = 0; i < TAPS; i++) begin : g_product
    logic signed [PROD_BITS-1:0] product;

    assign product        = $signed(error) * $signed(pilot_window[i]);
    assign update_next[i] = product;
  end

  meq_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (error_flag),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk) begin
    updates <= update_next;
  end

  // ==========================================================================
  // Accumulators T
  // ==========================================================================

  for (genvar i = 0; i < TAPS; i++) begin : g_accumulator
    logic signed [PROD_BITS-1:0] step;
    logic signed [ACC_BITS:0]    total;

    assign step  = $signed(updates[i]) >>> mu;
    assign total = $signed(accumulators[i]) + (ACC_BITS + 1)'(step);

    // Saturate to 18 bits, or take the shadow tap on a commit
    always_comb begin
      if (commit) begin
        accumulator_next[i] = {shadow[i], {FRACTION_BITS{1'b0}}};
      end
      else if (total[ACC_BITS] != total[ACC_BITS-1]) begin
        accumulator_next[i] = {total[ACC_BITS], {(ACC_BITS - 1){~total[ACC_BITS]}}};
      end
      else begin
        accumulator_next[i] = total[ACC_BITS-1:0];
      end
    end

    assign taps[i] = accumulators[i][ACC_BITS-1:FRACTION_BITS];
  end

  assign accumulator_load = commit | (update_flag & lms_en);

  meq_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (accumulator_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (reset) begin
      accumulators <= '0;
    end
    else begin
      accumulators <= accumulator_next;
    end
  end

endmodule
