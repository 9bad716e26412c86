// ----------------------------------------------------------------------------
// meq_slice_output.sv    Output valid alignment and O registers
// ----------------------------------------------------------------------------

module meq_slice_output (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_mark,
  input  logic [127:0] lane_data,

  output logic [127:0] eq_data,
  output logic         eq_valid,
  output logic         eq_frame
);

  // Stages 2 to 6 follow the beat from S0 to the lanes' LO register
  localparam int FIRST = 2;
  localparam int LAST  = 6;

  logic [LAST:FIRST] valid_pipe;
  logic [LAST:FIRST] mark_pipe;
  logic              data_clk;

  // Valid and marker pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
      mark_pipe  <= '0;
    end
    else begin
      valid_pipe <= {valid_pipe[LAST-1:FIRST], beat_valid};
      mark_pipe  <= {mark_pipe[LAST-1:FIRST], beat_mark};
    end
  end

  // O registers
  meq_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (valid_pipe[LAST]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (reset) begin
      eq_data <= '0;
    end
    else begin
      eq_data <= lane_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      eq_valid <= 1'b0;
      eq_frame <= 1'b0;
    end
    else begin
      eq_valid <= valid_pipe[LAST];
      eq_frame <= mark_pipe[LAST];
    end
  end

endmodule
