// ----------------------------------------------------------------------------
// meq_corr_array.sv    Correlation terms and accumulators
// ----------------------------------------------------------------------------

module meq_corr_array
  import meq_pkg::*;
(
  input  logic                                                      clk,
  input  logic                                                      reset,
  input  logic                                                      scan_en,

  // Stage enables
  input  logic                                                      term_load,
  input  logic                                                      acc_load,
  input  logic                                                      acc_first,

  // Selected samples and sequence word
  input  logic [RAILS-1:0][N_TAPS+5:0][SAMPLE_BITS-1:0]             select,
  input  logic [31:0]                                               sequence_word,

  // Accumulators
  output logic [RAILS-1:0][RAILS-1:0][N_TAPS-1:0][CORR_BITS-1:0]    acc
);

  // Four products of a 6-bit sample and a 2-bit symbol lie in -248..256
  localparam int PRODUCT_BITS = SAMPLE_BITS + 2;
  localparam int TERM_BITS    = PRODUCT_BITS + 2;

  logic [RAILS-1:0][RAILS-1:0][N_TAPS-1:0][TERM_BITS-1:0] term;
  logic [RAILS-1:0][RAILS-1:0][N_TAPS-1:0][TERM_BITS-1:0] term_next;
  logic [RAILS-1:0][RAILS-1:0][N_TAPS-1:0][CORR_BITS-1:0] acc_next;

  // ==========================================================================
  // Terms
  // ==========================================================================

  // Rail r, component j, tap t: sum over symbols k of sample 2k + t times s_j[k]
  always_comb begin
    logic signed [PRODUCT_BITS-1:0] product;
    logic signed [TERM_BITS-1:0]    sum;
    for (int r = 0; r < RAILS; r++) begin
      for (int j = 0; j < RAILS; j++) begin
        for (int t = 0; t < N_TAPS; t++) begin
          sum = '0;
          for (int k = 0; k < SYMBOLS; k++) begin
            product = $signed(select[r][2*k+t]) * $signed(sequence_word[8*k+2*j +: 2]);
            sum     = sum + TERM_BITS'(product);
          end
          term_next[r][j][t] = sum;
        end
      end
    end
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // The first term of a pass replaces the sum of the previous pass
  always_comb begin
    for (int r = 0; r < RAILS; r++) begin
      for (int j = 0; j < RAILS; j++) begin
        for (int t = 0; t < N_TAPS; t++) begin
          if (acc_first) begin
            acc_next[r][j][t] = CORR_BITS'($signed(term[r][j][t]));
          end
          else begin
            acc_next[r][j][t] = acc[r][j][t] + CORR_BITS'($signed(term[r][j][t]));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Registers, gated per rail
  // ==========================================================================

  for (genvar r = 0; r < RAILS; r++) begin : g_rail

    logic                                        term_clk;
    logic                                        acc_clk;
    logic [RAILS-1:0][N_TAPS-1:0][TERM_BITS-1:0] rail_term;
    logic [RAILS-1:0][N_TAPS-1:0][CORR_BITS-1:0] rail_acc;

    meq_clock_gate u_term_gate (
      .clk       (clk),
      .enable    (term_load),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (term_clk)
    );

    meq_clock_gate u_acc_gate (
      .clk       (clk),
      .enable    (acc_load),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (acc_clk)
    );

    always_ff @(posedge term_clk) begin
      rail_term <= term_next[r];
    end

    always_ff @(posedge acc_clk) begin
      rail_acc <= acc_next[r];
    end

    assign term[r] = rail_term;
    assign acc[r]  = rail_acc;

  end

endmodule
