// ----------------------------------------------------------------------------
// meq_slice_reset.sv    Reset synchronizers and the core reset pipeline
// ----------------------------------------------------------------------------

module meq_slice_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic rp_clk,
  input  logic rp_rst_n,

  output logic partition_rst_n,
  output logic [3:0] core_reset,
  output logic handshake_reset,
  output logic port_reset
);

  logic core_sync_n;
  logic port_sync_n;
  logic core_reset_port;
  logic port_sync_core_n;

  // Core reset
  meq_sync u_sync_core (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  // The first stage drives the partitions' rst_n pins and the second stands
  // in for their pin register, so the top and the partitions leave reset on
  // the same edge. The second stage is built as four equal copies, one for
  // each group of units, to split the fan-out of the reset.
  always_ff @(posedge clk) begin
    partition_rst_n <= core_sync_n;
    core_reset      <= {4{~partition_rst_n}};
  end

  // Register port reset
  meq_sync u_sync_port (
    .clk (rp_clk),
    .d   (rp_rst_n),
    .q   (port_sync_n)
  );

  // Copies into the other domain
  meq_sync u_sync_core_to_port (
    .clk (rp_clk),
    .d   (core_reset[3]),
    .q   (core_reset_port)
  );

  meq_sync u_sync_port_to_core (
    .clk (clk),
    .d   (port_sync_n),
    .q   (port_sync_core_n)
  );

  // Handshake resets of both sides
  assign port_reset      = ~port_sync_n | core_reset_port;
  assign handshake_reset = core_reset[3] | ~port_sync_core_n;

endmodule
