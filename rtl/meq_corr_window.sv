// ----------------------------------------------------------------------------
// meq_corr_window.sv    Beat window, delay select and sequence words
// ----------------------------------------------------------------------------

module meq_corr_window
  import meq_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset,
  input  logic                                          scan_en,

  // Stage enables
  input  logic                                          window_shift,
  input  logic                                          sequence_load,
  input  logic                                          select_load,

  // Configuration
  input  logic [2:0]                                    delay,

  // Memory read data
  input  logic [BEAT_BITS-1:0]                          sample_read_data,
  input  logic [31:0]                                   sequence_read_data,

  // Selected samples and sequence word
  output logic [RAILS-1:0][N_TAPS+5:0][SAMPLE_BITS-1:0] select,
  output logic [31:0]                                   sequence_word
);

  // The window holds the four newest beats from sample OLDEST of the oldest
  // beat on; earlier samples are never selected at any delay.
  localparam int OLDEST  = SAMPLES + 1 - N_TAPS;
  localparam int KEEP    = 4 * SAMPLES - OLDEST;
  localparam int ENTRY   = KEEP - SAMPLES;
  localparam int WINDOW  = N_TAPS + 6;

  logic [RAILS-1:0][KEEP-1:0][SAMPLE_BITS-1:0] window;
  logic [31:0]                                 sequence_read;
  logic                                        window_clk;
  logic                                        sequence_clk;
  logic                                        select_clk;

  // ==========================================================================
  // Window
  // ==========================================================================

  meq_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_shift),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int r = 0; r < RAILS; r++) begin
      for (int q = 0; q < ENTRY; q++) begin
        window[r][q] <= window[r][q+SAMPLES];
      end
      for (int s = 0; s < SAMPLES; s++) begin
        window[r][ENTRY+s] <= sample_read_data[SAMPLE_BITS*(SAMPLES*r+s) +: SAMPLE_BITS];
      end
    end
  end

  // ==========================================================================
  // Sequence word
  // ==========================================================================

  meq_clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    (sequence_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    sequence_read <= sequence_read_data;
  end

  // ==========================================================================
  // Delay select
  // ==========================================================================

  meq_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (select_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  // Sample 8 + 2D - (N - 1) + i of the window is entry 2D + i
  always_ff @(posedge select_clk) begin
    for (int r = 0; r < RAILS; r++) begin
      for (int i = 0; i < WINDOW; i++) begin
        select[r][i] <= window[r][2*delay+i];
      end
    end
    sequence_word <= sequence_read;
  end

endmodule
