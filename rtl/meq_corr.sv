// ----------------------------------------------------------------------------
// meq_corr.sv    Training correlator partition
// ----------------------------------------------------------------------------

module meq_corr
  import meq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out,

  // Samples
  input  logic [BEAT_BITS-1:0]      smp_data,
  input  logic                      smp_valid,
  input  logic                      smp_frame,

  // Configuration
  input  logic                      cfg_train_en,
  input  logic [2:0]                cfg_delay,
  input  logic [3:0]                cfg_mf_shift,

  // Sequence memory access
  input  logic                      sq_req,
  input  logic                      sq_write,
  input  logic [7:0]                sq_addr,
  input  logic [31:0]               sq_wdata,
  output logic                      sq_ack,
  output logic [31:0]               sq_rdata,

  // Training events
  output logic                      trn_drop,
  output logic                      trn_pass,

  // Tap loading
  output logic                      tl_valid,
  output logic [4:0]                tl_index,
  output logic [RAILS*TAP_BITS-1:0] tl_data,
  output logic                      tl_commit
);

  localparam int SAMPLE_RAMS = BEAT_BITS / 64;

  logic                                                   reset;
  logic [BEAT_BITS-1:0]                                   beat_data;
  logic                                                   beat_valid;
  logic                                                   beat_frame;
  logic                                                   train_enable;
  logic [2:0]                                             delay;
  logic [3:0]                                             mf_shift;
  logic                                                   request;
  logic                                                   request_write;
  logic [7:0]                                             request_address;
  logic [31:0]                                            request_data;

  logic                                                   capture_write;
  logic                                                   block_end;
  logic                                                   reading;

  logic                                                   sample_enable;
  logic                                                   sample_write;
  logic [7:0]                                             sample_address;
  logic [BEAT_BITS-1:0]                                   sample_read_data;
  logic                                                   sequence_enable;
  logic                                                   sequence_write;
  logic [7:0]                                             sequence_address;
  logic [31:0]                                            sequence_write_data;
  logic [31:0]                                            sequence_read_data;

  logic                                                   window_shift;
  logic                                                   sequence_load;
  logic                                                   select_load;
  logic                                                   term_load;
  logic                                                   acc_load;
  logic                                                   acc_first;
  logic                                                   pass_done;

  logic [RAILS-1:0][N_TAPS+5:0][SAMPLE_BITS-1:0]          select;
  logic [31:0]                                            sequence_word;
  logic [RAILS-1:0][RAILS-1:0][N_TAPS-1:0][CORR_BITS-1:0] acc;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  meq_corr_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .smp_frame       (smp_frame),
    .cfg_train_en    (cfg_train_en),
    .cfg_delay       (cfg_delay),
    .cfg_mf_shift    (cfg_mf_shift),
    .sq_req          (sq_req),
    .sq_write        (sq_write),
    .sq_addr         (sq_addr),
    .sq_wdata        (sq_wdata),
    .reset           (reset),
    .beat_data       (beat_data),
    .beat_valid      (beat_valid),
    .beat_frame      (beat_frame),
    .train_enable    (train_enable),
    .delay           (delay),
    .mf_shift        (mf_shift),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data)
  );

  // ==========================================================================
  // Capture and pass control
  // ==========================================================================

  meq_corr_capture u_capture (
    .clk             (clk),
    .reset           (reset),
    .beat_valid      (beat_valid),
    .beat_frame      (beat_frame),
    .train_enable    (train_enable),
    .reading         (reading),
    .capture_write   (capture_write),
    .sample_address  (sample_address),
    .block_end       (block_end),
    .trn_drop        (trn_drop),
    .trn_pass        (trn_pass)
  );

  meq_corr_sequencer u_sequencer (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .capture_write       (capture_write),
    .block_end           (block_end),
    .reading             (reading),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .sq_ack              (sq_ack),
    .sq_rdata            (sq_rdata),
    .sample_enable       (sample_enable),
    .sample_write        (sample_write),
    .sequence_enable     (sequence_enable),
    .sequence_write      (sequence_write),
    .sequence_address    (sequence_address),
    .sequence_write_data (sequence_write_data),
    .sequence_read_data  (sequence_read_data),
    .window_shift        (window_shift),
    .sequence_load       (sequence_load),
    .select_load         (select_load),
    .term_load           (term_load),
    .acc_load            (acc_load),
    .acc_first           (acc_first),
    .pass_done           (pass_done)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  // Memory m holds bits 64m + 63..64m of each beat
  for (genvar m = 0; m < SAMPLE_RAMS; m++) begin : g_sample_ram
    meq_sram_256x64 u_ram (
      .clk        (clk),
      .enable     (sample_enable),
      .write      (sample_write),
      .address    (sample_address),
      .write_data (beat_data[64*m +: 64]),
      .read_data  (sample_read_data[64*m +: 64])
    );
  end

  meq_sram_256x32 u_sequence_ram (
    .clk        (clk),
    .enable     (sequence_enable),
    .write      (sequence_write),
    .address    (sequence_address),
    .write_data (sequence_write_data),
    .read_data  (sequence_read_data)
  );

  // ==========================================================================
  // Correlation
  // ==========================================================================

  meq_corr_window u_window (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .window_shift       (window_shift),
    .sequence_load      (sequence_load),
    .select_load        (select_load),
    .delay              (delay),
    .sample_read_data   (sample_read_data),
    .sequence_read_data (sequence_read_data),
    .select             (select),
    .sequence_word      (sequence_word)
  );

  meq_corr_array u_array (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .term_load     (term_load),
    .acc_load      (acc_load),
    .acc_first     (acc_first),
    .select        (select),
    .sequence_word (sequence_word),
    .acc           (acc)
  );

  meq_corr_output u_output (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .pass_done (pass_done),
    .mf_shift  (mf_shift),
    .acc       (acc),
    .tl_valid  (tl_valid),
    .tl_index  (tl_index),
    .tl_data   (tl_data),
    .tl_commit (tl_commit)
  );

endmodule
