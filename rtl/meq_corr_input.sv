// ----------------------------------------------------------------------------
// meq_corr_input.sv    Pin registers and reset of the correlator
// ----------------------------------------------------------------------------

module meq_corr_input
  import meq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Pins
  input  logic [BEAT_BITS-1:0] smp_data,
  input  logic                 smp_valid,
  input  logic                 smp_frame,
  input  logic                 cfg_train_en,
  input  logic [2:0]           cfg_delay,
  input  logic [3:0]           cfg_mf_shift,
  input  logic                 sq_req,
  input  logic                 sq_write,
  input  logic [7:0]           sq_addr,
  input  logic [31:0]          sq_wdata,

  // Registered copies
  output logic                 reset,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic                 beat_valid,
  output logic                 beat_frame,
  output logic                 train_enable,
  output logic [2:0]           delay,
  output logic [3:0]           mf_shift,
  output logic                 request,
  output logic                 request_write,
  output logic [7:0]           request_address,
  output logic [31:0]          request_data
);

  logic data_clk;

  // Internal reset
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Sample beat
  meq_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (smp_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= smp_data;
  end

  // Control and configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid   <= 1'b0;
      beat_frame   <= 1'b0;
      train_enable <= 1'b0;
      delay        <= '0;
      mf_shift     <= '0;
      request      <= 1'b0;
    end
    else begin
      beat_valid   <= smp_valid;
      beat_frame   <= smp_frame;
      train_enable <= cfg_train_en;
      delay        <= cfg_delay;
      mf_shift     <= cfg_mf_shift;
      request      <= sq_req;
    end
  end

  // Sequence access, held by the top until the acknowledge
  always_ff @(posedge clk) begin
    request_write   <= sq_write;
    request_address <= sq_addr;
    request_data    <= sq_wdata;
  end

endmodule
