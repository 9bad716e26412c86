// ----------------------------------------------------------------------------
// meq_lane_input.sv    Lane pin registers and sample history
// ----------------------------------------------------------------------------

module meq_lane_input
  import meq_pkg::*;
(
  input  logic                                          clk,

  // Pins
  input  logic                                          rst_n,
  input  logic [BEAT_BITS-1:0]                          smp_data,
  input  logic                                          smp_valid,
  input  logic                                          pil_strobe,
  input  logic                                          pil_bit,
  input  logic [3:0]                                    cfg_out_shift,
  input  logic [1:0]                                    cfg_pilot_slot,
  input  logic [6:0]                                    cfg_pilot_amp,
  input  logic [3:0]                                    cfg_mu,
  input  logic                                          cfg_lms_en,
  input  logic                                          tl_valid,
  input  logic [4:0]                                    tl_index,
  input  logic [TAP_BITS-1:0]                           tl_data,
  input  logic                                          tl_commit,
  input  logic [4:0]                                    rb_index,

  // Registered copies
  output logic                                          reset,
  output logic                                          beat_valid,
  output logic                                          pilot_strobe,
  output logic                                          pilot_bit,
  output logic [RAILS-1:0][N_TAPS+5:0][SAMPLE_BITS-1:0] window,
  output logic [3:0]                                    out_shift,
  output logic [1:0]                                    pilot_slot,
  output logic [6:0]                                    pilot_amp,
  output logic [3:0]                                    mu,
  output logic                                          lms_en,
  output logic                                          load_valid,
  output logic [4:0]                                    load_index,
  output logic [TAP_BITS-1:0]                           load_data,
  output logic                                          commit,
  output logic [4:0]                                    readback_index
);

  // ==========================================================================
  // Reset pin
  // ==========================================================================

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // ==========================================================================
  // Control and configuration pins
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid     <= 1'b0;
      pilot_strobe   <= 1'b0;
      pilot_bit      <= 1'b0;
      out_shift      <= '0;
      pilot_slot     <= '0;
      pilot_amp      <= '0;
      mu             <= '0;
      lms_en         <= 1'b0;
      load_valid     <= 1'b0;
      load_index     <= '0;
      load_data      <= '0;
      commit         <= 1'b0;
      readback_index <= '0;
    end
    else begin
      beat_valid     <= smp_valid;
      pilot_strobe   <= pil_strobe;
      pilot_bit      <= pil_bit;
      out_shift      <= cfg_out_shift;
      pilot_slot     <= cfg_pilot_slot;
      pilot_amp      <= cfg_pilot_amp;
      mu             <= cfg_mu;
      lms_en         <= cfg_lms_en;
      load_valid     <= tl_valid;
      load_index     <= tl_index;
      load_data      <= tl_data;
      commit         <= tl_commit;
      readback_index <= rb_index;
    end
  end

  // ==========================================================================
  // Sample register S1 and history P
  // ==========================================================================

  localparam int RAIL_BITS = SAMPLES * SAMPLE_BITS;

  logic [BEAT_BITS-1:0]                           samples;
  logic [RAILS-1:0][HISTORY-1:0][SAMPLE_BITS-1:0] history;

  // S1 takes every beat, valid or not, so smp_valid only reaches its own pin
  // register. The history follows the registered valid instead: it holds the
  // tail of the last valid beat before the one in S1, across any gap.
  always_ff @(posedge clk) begin
    samples <= smp_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      history <= '0;
    end
    else if (beat_valid) begin
      for (int r = 0; r < RAILS; r++) begin
        for (int i = 0; i < HISTORY; i++) begin
          history[r][i] <= samples[RAIL_BITS * r + SAMPLE_BITS * (SAMPLES - HISTORY + i) +: SAMPLE_BITS];
        end
      end
    end
  end

  // Window of the beat in S1
  always_comb begin
    for (int r = 0; r < RAILS; r++) begin
      for (int i = 0; i < N_TAPS + 6; i++) begin
        if (i < HISTORY) begin
          window[r][i] = history[r][i];
        end
        else begin
          window[r][i] = samples[RAIL_BITS * r + SAMPLE_BITS * (i - HISTORY) +: SAMPLE_BITS];
        end
      end
    end
  end

endmodule
