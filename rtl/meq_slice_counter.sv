// ----------------------------------------------------------------------------
// meq_slice_counter.sv    Saturating status counter cleared by a write
// ----------------------------------------------------------------------------

module meq_slice_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        clear,
  input  logic        strobe,
  output logic [15:0] value
);

  logic       count_clk;
  logic       low_full;
  logic       high_full;
  logic [7:0] low;
  logic [7:0] high;

  assign value = {high, low};

  meq_clock_gate u_gate (
    .clk       (clk),
    .enable    (clear | strobe),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  // A strobe in the cycle of a clearing write is counted after the clear.
  // Each byte keeps a flag of holding all ones, so the carry into the high
  // byte and the saturation test need no 16-bit chain.
  always_ff @(posedge count_clk) begin
    if (reset) begin
      low       <= '0;
      high      <= '0;
      low_full  <= 1'b0;
      high_full <= 1'b0;
    end
    else if (clear) begin
      low       <= {7'd0, strobe};
      high      <= '0;
      low_full  <= 1'b0;
      high_full <= 1'b0;
    end
    else if (~(low_full & high_full)) begin
      low      <= low + 8'd1;
      low_full <= low == 8'hFE;
      if (low_full) begin
        high      <= high + 8'd1;
        high_full <= high == 8'hFE;
      end
    end
  end

endmodule
