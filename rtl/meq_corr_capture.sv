// ----------------------------------------------------------------------------
// meq_corr_capture.sv    Training block capture control
// ----------------------------------------------------------------------------

module meq_corr_capture (
  input  logic       clk,
  input  logic       reset,

  // Beat in S1
  input  logic       beat_valid,
  input  logic       beat_frame,
  input  logic       train_enable,

  // Pass state
  input  logic       reading,

  // Sample memory write and address
  output logic       capture_write,
  output logic [7:0] sample_address,
  output logic       block_end,

  // Strobes
  output logic       trn_drop,
  output logic       trn_pass
);

  logic       capturing;
  logic [7:0] count;
  logic       marker;
  logic       accept;
  logic       refuse;
  logic       follow;

  // Marker and beat decisions
  assign marker = beat_valid & beat_frame;
  assign accept = marker & train_enable & ~reading;
  assign refuse = marker & train_enable & reading;
  assign follow = beat_valid & ~beat_frame & capturing;

  assign capture_write   = accept | follow;
  assign sample_address  = (beat_frame & ~reading) ? 8'd0 : count;
  assign block_end       = follow & (count == 8'd255);

  // Capture state
  // A marker with train_en low also ends a capture, because the partial
  // block belongs to a frame that has ended.
  always_ff @(posedge clk) begin
    if (reset) begin
      capturing <= 1'b0;
    end
    else if (marker) begin
      capturing <= accept;
    end
    else if (block_end) begin
      capturing <= 1'b0;
    end
  end

  // Address counter
  // The counter wraps to 0 after beat 255 and then counts the pass reads, so
  // it drives the memory address in both phases without a wide select.
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end
    else if (reading) begin
      count <= count + 8'd1;
    end
    else if (beat_valid) begin
      count <= beat_frame ? 8'd1 : count + 8'd1;
    end
  end

  // Output strobes
  always_ff @(posedge clk) begin
    if (reset) begin
      trn_drop <= 1'b0;
      trn_pass <= 1'b0;
    end
    else begin
      trn_drop <= refuse;
      trn_pass <= block_end;
    end
  end

endmodule
