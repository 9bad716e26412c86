// ----------------------------------------------------------------------------
// meq_lane.sv    Lane partition: FIR bank, pilot error and LMS
// ----------------------------------------------------------------------------

module meq_lane
  import meq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,
  input  logic [BEAT_BITS-1:0] smp_data,
  input  logic                 smp_valid,
  input  logic                 pil_strobe,
  input  logic                 pil_bit,
  input  logic [3:0]           cfg_out_shift,
  input  logic [1:0]           cfg_pilot_slot,
  input  logic [6:0]           cfg_pilot_amp,
  input  logic [3:0]           cfg_mu,
  input  logic                 cfg_lms_en,
  input  logic                 tl_valid,
  input  logic [4:0]           tl_index,
  input  logic [TAP_BITS-1:0]  tl_data,
  input  logic                 tl_commit,
  input  logic [4:0]           rb_index,
  output logic [TAP_BITS-1:0]  rb_data,
  output logic [31:0]          eq_data
);

  logic                                          reset;
  logic                                          beat_valid;
  logic                                          pilot_strobe;
  logic                                          pilot_bit;
  logic [RAILS-1:0][N_TAPS+5:0][SAMPLE_BITS-1:0] window;
  logic [3:0]                                    out_shift;
  logic [1:0]                                    pilot_slot;
  logic [6:0]                                    pilot_amp;
  logic [3:0]                                    mu;
  logic                                          lms_en;
  logic                                          load_valid;
  logic [4:0]                                    load_index;
  logic [TAP_BITS-1:0]                           load_data;
  logic                                          commit;
  logic [4:0]                                    readback_index;
  logic                                          product_valid;
  logic [SYMBOLS-1:0][2*N_TAPS-1:0][PROD_BITS:0] pair_sums;
  logic [SYMBOLS-1:0][SYMBOL_BITS-1:0]           symbols;
  logic [TAPS-1:0][SAMPLE_BITS-1:0]              pilot_window;
  logic [ERROR_BITS-1:0]                         error;
  logic                                          error_flag;
  logic                                          update_flag;
  logic [TAPS-1:0][TAP_BITS-1:0]                 taps;
  logic [TAPS-1:0][TAP_BITS-1:0]                 shadow;

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Pin registers and history
  // ==========================================================================

  meq_lane_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .pil_strobe     (pil_strobe),
    .pil_bit        (pil_bit),
    .cfg_out_shift  (cfg_out_shift),
    .cfg_pilot_slot (cfg_pilot_slot),
    .cfg_pilot_amp  (cfg_pilot_amp),
    .cfg_mu         (cfg_mu),
    .cfg_lms_en     (cfg_lms_en),
    .tl_valid       (tl_valid),
    .tl_index       (tl_index),
    .tl_data        (tl_data),
    .tl_commit      (tl_commit),
    .rb_index       (rb_index),
    .reset          (reset),
    .beat_valid     (beat_valid),
    .pilot_strobe   (pilot_strobe),
    .pilot_bit      (pilot_bit),
    .window         (window),
    .out_shift      (out_shift),
    .pilot_slot     (pilot_slot),
    .pilot_amp      (pilot_amp),
    .mu             (mu),
    .lms_en         (lms_en),
    .load_valid     (load_valid),
    .load_index     (load_index),
    .load_data      (load_data),
    .commit         (commit),
    .readback_index (readback_index)
  );

  // ==========================================================================
  // FIR bank
  // ==========================================================================

  meq_lane_product u_product (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .window        (window),
    .taps          (taps),
    .product_valid (product_valid),
    .pair_sums     (pair_sums)
  );

  meq_lane_sum u_sum (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .product_valid (product_valid),
    .pair_sums     (pair_sums),
    .out_shift     (out_shift),
    .symbols       (symbols),
    .eq_data       (eq_data)
  );

  // ==========================================================================
  // Pilot error and LMS loop
  // ==========================================================================

  meq_lane_pilot u_pilot (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .pilot_strobe (pilot_strobe),
    .pilot_bit    (pilot_bit),
    .window       (window),
    .pilot_slot   (pilot_slot),
    .pilot_amp    (pilot_amp),
    .symbols      (symbols),
    .commit       (commit),
    .pilot_window (pilot_window),
    .error        (error),
    .error_flag   (error_flag),
    .update_flag  (update_flag)
  );

  meq_lane_update u_update (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .pilot_window (pilot_window),
    .error        (error),
    .error_flag   (error_flag),
    .update_flag  (update_flag),
    .mu           (mu),
    .lms_en       (lms_en),
    .commit       (commit),
    .shadow       (shadow),
    .taps         (taps)
  );

  // ==========================================================================
  // Tap loading and readback
  // ==========================================================================

  meq_lane_shadow u_shadow (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .load_valid     (load_valid),
    .load_index     (load_index),
    .load_data      (load_data),
    .readback_index (readback_index),
    .taps           (taps),
    .shadow         (shadow),
    .rb_data        (rb_data)
  );

endmodule
