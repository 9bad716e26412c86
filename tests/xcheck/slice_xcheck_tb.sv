// ----------------------------------------------------------------------------
// slice_xcheck_tb.sv    Reset from an unknown start, four-state
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module slice_xcheck_tb;

  localparam real         PERIOD_NS    = 0.709;
  localparam real         RP_PERIOD_NS = 4.0;
  localparam int          CORE_EDGES   = 16;
  localparam int          PORT_EDGES   = 3;
  localparam int          TRAFFIC      = 400;
  localparam logic [31:0] ID_VALUE     = 32'h4D51_0008;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  rp_phase_ns;
  logic clk    = 1'b0;
  logic rp_clk = 1'b0;

  initial begin
    if (!$value$plusargs("rp_phase_ns=%f", rp_phase_ns))
      rp_phase_ns = 1.313;
    $display("xcheck: rp_clk phase %0.3f ns", rp_phase_ns);
  end

  initial begin
    #(0.01);
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #(rp_phase_ns);
    rp_clk = 1'b1;
    forever #(RP_PERIOD_NS / 2.0) rp_clk = ~rp_clk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         rst_n     = 1'b0;
  logic         rp_rst_n  = 1'b0;
  logic [191:0] smp_data  = 'x;
  logic         smp_valid = 1'bx;
  logic         smp_frame = 1'bx;
  logic [511:0] txb_in    = 'x;
  logic         rp_req    = 1'b0;
  logic         rp_write  = 1'bx;
  logic [9:0]   rp_addr   = 'x;
  logic [31:0]  rp_wdata  = 'x;
  wire  [127:0] eq_data;
  wire          eq_valid;
  wire          eq_frame;
  wire  [511:0] txb_out;
  wire          rp_ack;
  wire  [31:0]  rp_rdata;
  wire  [23:0]  scan_out;

  meq_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_frame (smp_frame),
    .eq_data   (eq_data),
    .eq_valid  (eq_valid),
    .eq_frame  (eq_frame),
    .txb_in    (txb_in),
    .txb_out   (txb_out),
    .rp_clk    (rp_clk),
    .rp_rst_n  (rp_rst_n),
    .rp_req    (rp_req),
    .rp_write  (rp_write),
    .rp_addr   (rp_addr),
    .rp_wdata  (rp_wdata),
    .rp_ack    (rp_ack),
    .rp_rdata  (rp_rdata),
    .scan_en   (1'b0),
    .scan_in   (24'h0),
    .scan_out  (scan_out)
  );

  int unsigned errors;

  function automatic void fault(string text);
    errors++;
    if (errors <= 20)
      $error("%0t ps: %s", $time, text);
  endfunction

  // ==========================================================================
  // Resets at their minimum lengths
  // ==========================================================================

  // Both are asserted at time zero and each is released just after the last
  // edge that its minimum length asks for, so nothing outlasts the interface's
  // lengths.
  int  core_edges;
  int  core_rp_edges;
  int  port_edges;
  bit  core_released;
  bit  port_released;

  always @(posedge clk)    if (!rst_n) core_edges++;
  always @(posedge rp_clk) if (!rst_n) core_rp_edges++;
  always @(posedge rp_clk) if (!rp_rst_n) port_edges++;

  initial begin
    wait (core_edges >= CORE_EDGES && core_rp_edges >= PORT_EDGES);
    #(0.05);
    rst_n = 1'b1;
    $display("rst_n released at %0.3f ns, after %0d clk and %0d rp_clk edges", $realtime, core_edges,
             core_rp_edges);
  end

  initial begin
    wait (port_edges >= PORT_EDGES);
    #(0.05);
    rp_rst_n = 1'b1;
    $display("rp_rst_n released at %0.3f ns, after %0d rp_clk edges", $realtime, port_edges);
  end

  // Reset has acted once the first edge of the domain samples its reset high.
  always @(posedge clk)    if (rst_n) core_released = 1'b1;
  always @(posedge rp_clk) if (rp_rst_n) port_released = 1'b1;

  // ==========================================================================
  // Core outputs
  // ==========================================================================

  bit first_beat;
  int core_samples;
  int beats;
  int frames;

  always @(negedge clk) begin
    if (core_released) begin
      core_samples++;
      if ($isunknown({eq_valid, eq_frame}))
        fault($sformatf("eq_valid %b, eq_frame %b after reset", eq_valid, eq_frame));
      if ($isunknown(eq_data))
        fault($sformatf("eq_data %h after reset", eq_data));
      if (eq_valid === 1'b1) begin
        first_beat = 1'b1;
        beats++;
      end
      if (eq_frame === 1'b1)
        frames++;
      if (!first_beat && eq_data !== '0)
        fault($sformatf("eq_data %h before the first output beat", eq_data));
    end
  end

  // ==========================================================================
  // Register port outputs
  // ==========================================================================

  bit first_ack;
  int port_samples;

  always @(negedge rp_clk) begin
    if (port_released) begin
      port_samples++;
      if ($isunknown({rp_ack, rp_rdata}))
        fault($sformatf("rp_ack %b, rp_rdata %h after reset", rp_ack, rp_rdata));
      if (rp_ack === 1'b1)
        first_ack = 1'b1;
      if (!first_ack && (rp_ack !== 1'b0 || rp_rdata !== '0))
        fault($sformatf("rp_ack %b, rp_rdata %h before the first access", rp_ack, rp_rdata));
    end
  end

  // ==========================================================================
  // Transmit bus
  // ==========================================================================

  // txb_out must equal txb_in of two cycles earlier bit for bit, X where it was X.
  logic [511:0] sent [2];
  int           edges;

  always @(posedge clk) begin
    sent[1] <= sent[0];
    sent[0] <= txb_in;
    edges   <= edges + 1;
  end

  always @(negedge clk) begin
    if (edges >= 3 && txb_out !== sent[1])
      fault($sformatf("txb_out differs from txb_in two cycles earlier in %0d bits",
                      count_differences(txb_out, sent[1])));
  end

  function automatic int count_differences(logic [511:0] seen, logic [511:0] expected);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 512; bit_index++)
      if (seen[bit_index] !== expected[bit_index])
        count++;
    return count;
  endfunction

  // Random bus words with about one bit in eight unknown
  always @(negedge clk) begin
    for (int word = 0; word < 16; word++) begin
      logic [31:0] value;
      logic [31:0] unknown;
      value   = $urandom();
      unknown = $urandom() & $urandom() & $urandom();
      for (int bit_index = 0; bit_index < 32; bit_index++)
        txb_in[32 * word + bit_index] = unknown[bit_index] ? 1'bx : value[bit_index];
    end
  end

  // ==========================================================================
  // Traffic after reset
  // ==========================================================================

  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    int waited;
    @(negedge rp_clk);
    rp_write = write;
    rp_addr  = address;
    rp_wdata = data;
    rp_req   = 1'b1;
    waited   = 0;
    while (rp_ack !== 1'b1 && waited < 1000) begin
      @(negedge rp_clk);
      waited++;
    end
    if (rp_ack !== 1'b1)
      fault($sformatf("no acknowledge to the access of 0x%03h", address));
    result = rp_rdata;
    rp_req = 1'b0;
    waited = 0;
    while (rp_ack !== 1'b0 && waited < 1000) begin
      @(negedge rp_clk);
      waited++;
    end
    rp_write = 1'bx;
    rp_addr  = 'x;
    rp_wdata = 'x;
  endtask

  bit traffic_done;

  initial begin
    wait (core_released);
    for (int beat = 0; beat < TRAFFIC; beat++) begin
      @(negedge clk);
      smp_valid = ($urandom() % 4) != 0;
      smp_frame = beat % 97 == 5;
      for (int word = 0; word < 6; word++)
        smp_data[32 * word +: 32] = $urandom();
    end
    traffic_done = 1'b1;
  end

  initial begin
    logic [31:0] result;
    wait (port_released && core_released);
    access(1'b0, 10'h000, 32'h0, result);
    if (result !== ID_VALUE)
      fault($sformatf("ID reads %h", result));

    // Configuration and counters
    for (int address = 1; address < 8; address++)
      access(1'b0, 10'(address), 32'h0, result);
    access(1'b1, 10'h003, 32'h0000_5555, result);
    access(1'b0, 10'h003, 32'h0, result);
    if (result !== 32'h0000_5555)
      fault($sformatf("MU reads %h after a write of 5555", result));

    // Tap readback and an unlisted address
    access(1'b0, 10'h204, 32'h0, result);
    access(1'b0, 10'h300, 32'h0, result);
    if (result !== '0)
      fault($sformatf("an unlisted address reads %h", result));

    wait (traffic_done);
    repeat (40) @(negedge clk);
    if (!first_beat)
      fault("no output beat after the traffic");
    $display("checked %0d clk and %0d rp_clk samples, %0d output beats, %0d frame marks", core_samples,
             port_samples, beats, frames);
    if (errors == 0)
      $display("XCHECK PASS: outputs known from reset, txb_out as unknown as txb_in");
    else
      $display("XCHECK FAIL: %0d faults", errors);
    $finish;
  end

  initial begin
    #(20000.0);
    $error("watchdog: the run did not end");
    $finish;
  end

endmodule
