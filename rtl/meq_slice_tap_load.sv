// ----------------------------------------------------------------------------
// meq_slice_tap_load.sv    Register stage from correlator taps to lanes
// ----------------------------------------------------------------------------

module meq_slice_tap_load (
  input  logic        clk,
  input  logic        reset,

  input  logic        corr_valid,
  input  logic [4:0]  corr_index,
  input  logic [39:0] corr_data,
  input  logic        corr_commit,

  output logic        tl_valid,
  output logic [4:0]  tl_index,
  output logic [39:0] tl_data,
  output logic        tl_commit
);

  always_ff @(posedge clk) begin
    if (reset) begin
      tl_valid  <= 1'b0;
      tl_index  <= '0;
      tl_data   <= '0;
      tl_commit <= 1'b0;
    end
    else begin
      tl_valid  <= corr_valid;
      tl_index  <= corr_index;
      tl_data   <= corr_data;
      tl_commit <= corr_commit;
    end
  end

endmodule
