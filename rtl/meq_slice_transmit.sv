// ----------------------------------------------------------------------------
// meq_slice_transmit.sv    Two register stages of the transmit bus
// ----------------------------------------------------------------------------

module meq_slice_transmit (
  input  logic         clk,
  input  logic [511:0] txb_in,
  output logic [511:0] txb_out
);

  logic [511:0] stage;

  // The transmit path belongs to another block and keeps running through a
  // slice reset, so neither stage has a reset.
  always_ff @(posedge clk) begin
    stage   <= txb_in;
    txb_out <= stage;
  end

endmodule
