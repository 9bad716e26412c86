// ----------------------------------------------------------------------------
// meq_corr_sequencer.sv    Pass sequencer and memory arbitration
// ----------------------------------------------------------------------------

module meq_corr_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Capture
  input  logic        capture_write,
  input  logic        block_end,
  output logic        reading,

  // Sequence access from the top
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        sq_ack,
  output logic [31:0] sq_rdata,

  // Sample memories
  output logic        sample_enable,
  output logic        sample_write,

  // Sequence memory
  output logic        sequence_enable,
  output logic        sequence_write,
  output logic [7:0]  sequence_address,
  output logic [31:0] sequence_write_data,
  input  logic [31:0] sequence_read_data,

  // Stage enables
  output logic        window_shift,
  output logic        sequence_load,
  output logic        select_load,
  output logic        term_load,
  output logic        acc_load,
  output logic        acc_first,
  output logic        pass_done
);

  localparam logic [8:0] LAST_READ = 9'd258;

  logic [8:0] read_count;
  logic [7:0] word_address;
  logic       term_read;
  logic       pending;
  logic       access_wanted;
  logic       access;
  logic       access_done;
  logic       access_read;
  logic       rdata_clk;

  // ==========================================================================
  // Read counter
  // ==========================================================================

  // Reads k = 0..258; sequence word k - 2 from k = 3 on
  assign term_read = reading & (read_count >= 9'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      reading      <= 1'b0;
      read_count   <= '0;
      word_address <= '0;
    end
    else if (block_end) begin
      reading      <= 1'b1;
      read_count   <= '0;
      word_address <= 8'd254;
    end
    else if (reading) begin
      reading      <= (read_count != LAST_READ);
      read_count   <= read_count + 9'd1;
      word_address <= word_address + 8'd1;
    end
  end

  // ==========================================================================
  // Stage enables
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      window_shift  <= 1'b0;
      sequence_load <= 1'b0;
      select_load   <= 1'b0;
      term_load     <= 1'b0;
      acc_load      <= 1'b0;
      acc_first     <= 1'b0;
    end
    else begin
      window_shift  <= reading;
      sequence_load <= term_read;
      select_load   <= sequence_load;
      term_load     <= select_load;
      acc_load      <= term_load;
      acc_first     <= term_load & ~acc_load;
    end
  end

  assign pass_done = acc_load & ~term_load;

  // ==========================================================================
  // Sample memory port
  // ==========================================================================

  // The address comes from the capture counter, which also counts the reads
  assign sample_enable = capture_write | reading;
  assign sample_write  = capture_write;

  // ==========================================================================
  // Sequence memory port
  // ==========================================================================

  // Arbitration
  // A pass owns the memory from its first to its last sample read, so an
  // access that meets the pass start waits for the whole pass.
  assign access_wanted = request | pending;
  assign access        = access_wanted & ~reading;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending     <= 1'b0;
      access_done <= 1'b0;
      access_read <= 1'b0;
    end
    else begin
      pending     <= access_wanted & reading;
      access_done <= access;
      access_read <= access & ~request_write;
    end
  end

  assign sequence_enable     = term_read | access;
  assign sequence_write      = access & request_write;
  assign sequence_address    = reading ? word_address : request_address;
  assign sequence_write_data = request_data;

  // Acknowledge and read data
  meq_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (access_read),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reset) begin
      sq_rdata <= '0;
    end
    else begin
      sq_rdata <= sequence_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sq_ack <= 1'b0;
    end
    else begin
      sq_ack <= access_done;
    end
  end

endmodule
