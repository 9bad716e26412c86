// ----------------------------------------------------------------------------
// meq_lane_sum.sv    Adder tree, output rounding and lane output
// ----------------------------------------------------------------------------

module meq_lane_sum
  import meq_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic                                          scan_en,
  input  logic                                          product_valid,
  input  logic [SYMBOLS-1:0][2*N_TAPS-1:0][PROD_BITS:0] pair_sums,
  input  logic [3:0]                                    out_shift,
  output logic [SYMBOLS-1:0][SYMBOL_BITS-1:0]           symbols,
  output logic [SYMBOLS*SYMBOL_BITS-1:0]                eq_data
);

  // Each symbol's pairs are split into three partial sums. The last one is
  // never longer than the others, so it also carries the rounding bias.
  localparam int PAIRS      = 2 * N_TAPS;
  localparam int PARTS      = 3;
  localparam int PART_PAIRS = (PAIRS + PARTS - 1) / PARTS;
  localparam int PART_BITS  = PROD_BITS + 1 + $clog2(PART_PAIRS + 1);

  logic                                         partial_clk;
  logic                                         symbol_clk;
  logic                                         output_clk;
  logic                                         partial_valid;
  logic                                         symbol_valid;
  logic [SYMBOLS-1:0][PARTS-1:0][PART_BITS-1:0] part_next;
  logic [SYMBOLS-1:0][PARTS-1:0][PART_BITS-1:0] part_sums;
  logic [SYMBOLS-1:0][SYMBOL_BITS-1:0]          symbol_next;
  logic [PART_BITS-1:0]                         round_bias;

  // ==========================================================================
  // Partial sums A1
  // ==========================================================================

  assign round_bias = (PART_BITS'(1) << out_shift) >> 1;

  always_comb begin
    for (int k = 0; k < SYMBOLS; k++) begin
      for (int p = 0; p < PARTS; p++) begin
        if (p == PARTS - 1) begin
          part_next[k][p] = round_bias;
        end
        else begin
          part_next[k][p] = '0;
        end
        for (int q = p * PART_PAIRS; q < (p + 1) * PART_PAIRS && q < PAIRS; q++) begin
          part_next[k][p] = part_next[k][p] + PART_BITS'($signed(pair_sums[k][q]));
        end
      end
    end
  end

  meq_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (product_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    part_sums <= part_next;
  end

  // ==========================================================================
  // Rounded output Y
  // ==========================================================================

  for (genvar k = 0; k < SYMBOLS; k++) begin : g_symbol
    logic signed [SUM_BITS-1:0]        total;
    logic signed [SUM_BITS-1:0]        scaled;
    logic [SUM_BITS-SYMBOL_BITS:0]     high_bits;
    logic                              in_range;

    assign total     = SUM_BITS'($signed(part_sums[k][0])) + SUM_BITS'($signed(part_sums[k][1])) + SUM_BITS'($signed(part_sums[k][2]));
    assign scaled    = total >>> out_shift;
    assign high_bits = scaled[SUM_BITS-1:SYMBOL_BITS-1];
    assign in_range  = (&high_bits) | ~(|high_bits);

    // Saturate to -128..127
    always_comb begin
      if (in_range) begin
        symbol_next[k] = scaled[SYMBOL_BITS-1:0];
      end
      else begin
        symbol_next[k] = {scaled[SUM_BITS-1], {(SYMBOL_BITS - 1){~scaled[SUM_BITS-1]}}};
      end
    end
  end

  meq_clock_gate u_symbol_gate (
    .clk       (clk),
    .enable    (partial_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    symbols <= symbol_next;
  end

  // ==========================================================================
  // Lane output LO
  // ==========================================================================

  meq_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (symbol_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      eq_data <= '0;
    end
    else begin
      eq_data <= symbols;
    end
  end

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
      symbol_valid  <= 1'b0;
    end
    else begin
      partial_valid <= product_valid;
      symbol_valid  <= partial_valid;
    end
  end

endmodule
