// ----------------------------------------------------------------------------
// meq_slice_csr.sv    Control and status registers of the slice
// ----------------------------------------------------------------------------

module meq_slice_csr
  import meq_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Register access
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // Status events
  input  logic        frame_event,
  input  logic        commit_event,
  input  logic        trn_pass,
  input  logic        trn_drop,

  // Configuration
  output logic        train_en,
  output logic        lms_en,
  output logic [3:0]  out_shift,
  output logic [3:0]  mf_shift,
  output logic [6:0]  pilot_amp,
  output logic [15:0] mu,
  output logic [2:0]  delay
);

  // Addresses
  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_CTRL    = 8'h01;
  localparam logic [7:0] ADDR_EQ_CFG  = 8'h02;
  localparam logic [7:0] ADDR_MU      = 8'h03;
  localparam logic [7:0] ADDR_BLOCKS  = 8'h04;
  localparam logic [7:0] ADDR_DROPS   = 8'h05;
  localparam logic [7:0] ADDR_COMMITS = 8'h06;
  localparam logic [7:0] ADDR_FRAMES  = 8'h07;

  // Reset values; ID bits 15:8 come from the metal revision field
  localparam logic [31:0] ID_VALUE        = 32'h4D51_0000 | 32'(N_TAPS);
  localparam logic [3:0]  OUT_SHIFT_RESET = 4'd6;
  localparam logic [4:0]  LAG_FIELD_RESET = 5'(LAG_RESET);
  localparam logic [3:0]  MF_SHIFT_RESET  = 4'd8;
  localparam logic [6:0]  AMP_RESET       = 7'd64;
  localparam logic [15:0] MU_RESET        = 16'h4444;
  localparam logic [2:0]  DELAY_RESET     = 3'((HISTORY + LAG_RESET) / 2);

  logic [4:0]        lag_offset;
  logic signed [4:0] lag_field;
  logic signed [6:0] delay_twice;
  logic              lag_legal;
  logic              eq_cfg_write;
  logic              mu_write;
  logic              eq_cfg_clk;
  logic              mu_clk;
  logic              pass_event;
  logic              drop_event;
  logic [15:0]       blocks;
  logic [15:0]       drops;
  logic [15:0]       commits;
  logic [15:0]       frames;
  logic [7:0]        metal_revision;

  // lag_offset check
  // A write whose offset gives an odd sum or a delay outside 0 to 7 leaves
  // the whole of EQ_CFG as it was.
  assign lag_field   = write_data[8:4];
  assign delay_twice = 7'(lag_field) + 7'(HISTORY);
  assign lag_legal   = (delay_twice >= 7'sd0) & (delay_twice <= 7'sd14) & ~delay_twice[0];

  assign eq_cfg_write = write & (address == ADDR_EQ_CFG) & lag_legal;
  assign mu_write     = write & (address == ADDR_MU);

  // CTRL
  always_ff @(posedge clk) begin
    if (reset) begin
      train_en <= 1'b0;
      lms_en   <= 1'b0;
    end
    else if (write & (address == ADDR_CTRL)) begin
      train_en <= write_data[0];
      lms_en   <= write_data[1];
    end
  end

  // EQ_CFG and the delay derived from it
  meq_clock_gate u_eq_cfg_gate (
    .clk       (clk),
    .enable    (eq_cfg_write),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (eq_cfg_clk)
  );

  always_ff @(posedge eq_cfg_clk) begin
    if (reset) begin
      out_shift  <= OUT_SHIFT_RESET;
      lag_offset <= LAG_FIELD_RESET;
      mf_shift   <= MF_SHIFT_RESET;
      pilot_amp  <= AMP_RESET;
      delay      <= DELAY_RESET;
    end
    else begin
      out_shift  <= write_data[3:0];
      lag_offset <= write_data[8:4];
      mf_shift   <= write_data[15:12];
      pilot_amp  <= write_data[22:16];
      delay      <= delay_twice[3:1];
    end
  end

  // MU
  meq_clock_gate u_mu_gate (
    .clk       (clk),
    .enable    (mu_write),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (mu_clk)
  );

  always_ff @(posedge mu_clk) begin
    if (reset) begin
      mu <= MU_RESET;
    end
    else begin
      mu <= write_data[15:0];
    end
  end

  // Correlator strobes
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_event <= 1'b0;
      drop_event <= 1'b0;
    end
    else begin
      pass_event <= trn_pass;
      drop_event <= trn_drop;
    end
  end

  // Counters
  meq_slice_counter u_blocks (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .clear   (write & (address == ADDR_BLOCKS)),
    .strobe  (pass_event),
    .value   (blocks)
  );

  meq_slice_counter u_drops (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .clear   (write & (address == ADDR_DROPS)),
    .strobe  (drop_event),
    .value   (drops)
  );

  meq_slice_counter u_commits (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .clear   (write & (address == ADDR_COMMITS)),
    .strobe  (commit_event),
    .value   (commits)
  );

  meq_slice_counter u_frames (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .clear   (write & (address == ADDR_FRAMES)),
    .strobe  (frame_event),
    .value   (frames)
  );

  // Metal revision, 0 in the base layers. The field's tie cells were added after RTL freeze so that a
  // metal-only change can set the revision that software reads, which the RTL alone could not.
  meq_metal_rev u_metal_rev (
    .revision (metal_revision)
  );

  // Read data, registered to keep the multiplexer out of the port's result path
  always_ff @(posedge clk) begin
    case (address)
      ADDR_ID:      read_data <= ID_VALUE | {16'd0, metal_revision, 8'd0};
      ADDR_CTRL:    read_data <= {30'd0, lms_en, train_en};
      ADDR_EQ_CFG:  read_data <= {9'd0, pilot_amp, mf_shift, 3'd0, lag_offset, out_shift};
      ADDR_MU:      read_data <= {16'd0, mu};
      ADDR_BLOCKS:  read_data <= {16'd0, blocks};
      ADDR_DROPS:   read_data <= {16'd0, drops};
      ADDR_COMMITS: read_data <= {16'd0, commits};
      ADDR_FRAMES:  read_data <= {16'd0, frames};
      default:      read_data <= '0;
    endcase
  end

endmodule
