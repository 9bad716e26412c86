// ----------------------------------------------------------------------------
// meq_slice.sv    Top level of the equalizer slice
// ----------------------------------------------------------------------------

module meq_slice
  import meq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Samples and output
  input  logic [BEAT_BITS-1:0] smp_data,
  input  logic                 smp_valid,
  input  logic                 smp_frame,
  output logic [127:0]         eq_data,
  output logic                 eq_valid,
  output logic                 eq_frame,

  // Transmit bus
  input  logic [511:0]         txb_in,
  output logic [511:0]         txb_out,

  // Register port
  input  logic                 rp_clk,
  input  logic                 rp_rst_n,
  input  logic                 rp_req,
  input  logic                 rp_write,
  input  logic [9:0]           rp_addr,
  input  logic [31:0]          rp_wdata,
  output logic                 rp_ack,
  output logic [31:0]          rp_rdata,

  // Scan
  input  logic                 scan_en,
  input  logic [23:0]          scan_in,
  output logic [23:0]          scan_out
);

  // Resets
  logic                 partition_rst_n;
  logic [3:0]           core_reset;
  logic                 handshake_reset;
  logic                 port_reset;

  // Beat at S0
  logic [BEAT_BITS-1:0] beat_data;
  logic                 beat_valid;
  logic                 beat_frame;
  logic                 beat_mark;

  // Pilots
  logic                 pil_strobe;
  logic [3:0]           pil_bits;
  logic                 frame_event;

  // Lanes
  logic [127:0]         lane_data;
  logic [4:0]           rb_index;
  logic [39:0]          rb_data;

  // Correlator
  logic                 sq_req;
  logic                 sq_write;
  logic [7:0]           sq_addr;
  logic [31:0]          sq_wdata;
  logic                 sq_ack;
  logic [31:0]          sq_rdata;
  logic                 trn_drop;
  logic                 trn_pass;
  logic                 corr_tl_valid;
  logic [4:0]           corr_tl_index;
  logic [39:0]          corr_tl_data;
  logic                 corr_tl_commit;

  // Tap loading
  logic                 tl_valid;
  logic [4:0]           tl_index;
  logic [39:0]          tl_data;
  logic                 tl_commit;

  // Configuration
  logic                 train_en;
  logic                 lms_en;
  logic [3:0]           out_shift;
  logic [3:0]           mf_shift;
  logic [6:0]           pilot_amp;
  logic [15:0]          mu;
  logic [2:0]           delay;

  // Register port
  logic                 request_level;
  logic                 request_write;
  logic [9:0]           request_address;
  logic [31:0]          request_data;
  logic                 acknowledge_level;
  logic [31:0]          result;
  logic                 csr_write;
  logic [7:0]           csr_address;
  logic [31:0]          csr_write_data;
  logic [31:0]          csr_read_data;

  // ==========================================================================
  // Resets
  // ==========================================================================

  meq_slice_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .rp_clk          (rp_clk),
    .rp_rst_n        (rp_rst_n),
    .partition_rst_n (partition_rst_n),
    .core_reset      (core_reset),
    .handshake_reset (handshake_reset),
    .port_reset      (port_reset)
  );

  // ==========================================================================
  // Samples, pilots and output
  // ==========================================================================

  meq_slice_input u_input (
    .clk        (clk),
    .reset      (core_reset[0]),
    .scan_en    (scan_en),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_frame  (smp_frame),
    .beat_data  (beat_data),
    .beat_valid (beat_valid),
    .beat_frame (beat_frame)
  );

  meq_slice_frame u_frame (
    .clk         (clk),
    .reset       (core_reset[0]),
    .beat_valid  (beat_valid),
    .beat_frame  (beat_frame),
    .delay_beat  (delay[2]),
    .pil_strobe  (pil_strobe),
    .pil_bits    (pil_bits),
    .beat_mark   (beat_mark),
    .frame_event (frame_event)
  );

  meq_slice_output u_output (
    .clk        (clk),
    .reset      (core_reset[1]),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_mark  (beat_mark),
    .lane_data  (lane_data),
    .eq_data    (eq_data),
    .eq_valid   (eq_valid),
    .eq_frame   (eq_frame)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  meq_lane u_lane0 (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .smp_data       (beat_data),
    .smp_valid      (beat_valid),
    .pil_strobe     (pil_strobe),
    .pil_bit        (pil_bits[0]),
    .cfg_out_shift  (out_shift),
    .cfg_pilot_slot (delay[1:0]),
    .cfg_pilot_amp  (pilot_amp),
    .cfg_mu         (mu[3:0]),
    .cfg_lms_en     (lms_en),
    .tl_valid       (tl_valid),
    .tl_index       (tl_index),
    .tl_data        (tl_data[9:0]),
    .tl_commit      (tl_commit),
    .rb_index       (rb_index),
    .rb_data        (rb_data[9:0]),
    .eq_data        (lane_data[31:0])
  );

  meq_lane u_lane1 (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .smp_data       (beat_data),
    .smp_valid      (beat_valid),
    .pil_strobe     (pil_strobe),
    .pil_bit        (pil_bits[1]),
    .cfg_out_shift  (out_shift),
    .cfg_pilot_slot (delay[1:0]),
    .cfg_pilot_amp  (pilot_amp),
    .cfg_mu         (mu[7:4]),
    .cfg_lms_en     (lms_en),
    .tl_valid       (tl_valid),
    .tl_index       (tl_index),
    .tl_data        (tl_data[19:10]),
    .tl_commit      (tl_commit),
    .rb_index       (rb_index),
    .rb_data        (rb_data[19:10]),
    .eq_data        (lane_data[63:32])
  );

  meq_lane u_lane2 (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .smp_data       (beat_data),
    .smp_valid      (beat_valid),
    .pil_strobe     (pil_strobe),
    .pil_bit        (pil_bits[2]),
    .cfg_out_shift  (out_shift),
    .cfg_pilot_slot (delay[1:0]),
    .cfg_pilot_amp  (pilot_amp),
    .cfg_mu         (mu[11:8]),
    .cfg_lms_en     (lms_en),
    .tl_valid       (tl_valid),
    .tl_index       (tl_index),
    .tl_data        (tl_data[29:20]),
    .tl_commit      (tl_commit),
    .rb_index       (rb_index),
    .rb_data        (rb_data[29:20]),
    .eq_data        (lane_data[95:64])
  );

  meq_lane u_lane3 (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .smp_data       (beat_data),
    .smp_valid      (beat_valid),
    .pil_strobe     (pil_strobe),
    .pil_bit        (pil_bits[3]),
    .cfg_out_shift  (out_shift),
    .cfg_pilot_slot (delay[1:0]),
    .cfg_pilot_amp  (pilot_amp),
    .cfg_mu         (mu[15:12]),
    .cfg_lms_en     (lms_en),
    .tl_valid       (tl_valid),
    .tl_index       (tl_index),
    .tl_data        (tl_data[39:30]),
    .tl_commit      (tl_commit),
    .rb_index       (rb_index),
    .rb_data        (rb_data[39:30]),
    .eq_data        (lane_data[127:96])
  );

  meq_corr u_corr (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .smp_data     (beat_data),
    .smp_valid    (beat_valid),
    .smp_frame    (beat_frame),
    .cfg_train_en (train_en),
    .cfg_delay    (delay),
    .cfg_mf_shift (mf_shift),
    .sq_req       (sq_req),
    .sq_write     (sq_write),
    .sq_addr      (sq_addr),
    .sq_wdata     (sq_wdata),
    .sq_ack       (sq_ack),
    .sq_rdata     (sq_rdata),
    .trn_drop     (trn_drop),
    .trn_pass     (trn_pass),
    .tl_valid     (corr_tl_valid),
    .tl_index     (corr_tl_index),
    .tl_data      (corr_tl_data),
    .tl_commit    (corr_tl_commit)
  );

  // The top's own chains are stitched after placement
  assign scan_out[23:20] = '0;

  // ==========================================================================
  // Tap loading
  // ==========================================================================

  meq_slice_tap_load u_tap_load (
    .clk         (clk),
    .reset       (core_reset[1]),
    .corr_valid  (corr_tl_valid),
    .corr_index  (corr_tl_index),
    .corr_data   (corr_tl_data),
    .corr_commit (corr_tl_commit),
    .tl_valid    (tl_valid),
    .tl_index    (tl_index),
    .tl_data     (tl_data),
    .tl_commit   (tl_commit)
  );

  // ==========================================================================
  // Registers and register port
  // ==========================================================================

  meq_slice_csr u_csr (
    .clk          (clk),
    .reset        (core_reset[2]),
    .scan_en      (scan_en),
    .write        (csr_write),
    .address      (csr_address),
    .write_data   (csr_write_data),
    .read_data    (csr_read_data),
    .frame_event  (frame_event),
    .commit_event (tl_commit),
    .trn_pass     (trn_pass),
    .trn_drop     (trn_drop),
    .train_en     (train_en),
    .lms_en       (lms_en),
    .out_shift    (out_shift),
    .mf_shift     (mf_shift),
    .pilot_amp    (pilot_amp),
    .mu           (mu),
    .delay        (delay)
  );

  meq_slice_port_rp u_port_rp (
    .rp_clk            (rp_clk),
    .port_reset        (port_reset),
    .scan_en           (scan_en),
    .rp_req            (rp_req),
    .rp_write          (rp_write),
    .rp_addr           (rp_addr),
    .rp_wdata          (rp_wdata),
    .rp_ack            (rp_ack),
    .rp_rdata          (rp_rdata),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .result            (result)
  );

  meq_slice_port_core u_port_core (
    .clk               (clk),
    .core_reset        (core_reset[3]),
    .handshake_reset   (handshake_reset),
    .scan_en           (scan_en),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .result            (result),
    .csr_write         (csr_write),
    .csr_address       (csr_address),
    .csr_write_data    (csr_write_data),
    .csr_read_data     (csr_read_data),
    .sq_req            (sq_req),
    .sq_write          (sq_write),
    .sq_addr           (sq_addr),
    .sq_wdata          (sq_wdata),
    .sq_ack            (sq_ack),
    .sq_rdata          (sq_rdata),
    .rb_index          (rb_index),
    .rb_data           (rb_data)
  );

  // ==========================================================================
  // Transmit bus
  // ==========================================================================

  meq_slice_transmit u_transmit (
    .clk     (clk),
    .txb_in  (txb_in),
    .txb_out (txb_out)
  );

endmodule
