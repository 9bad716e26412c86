// ----------------------------------------------------------------------------
// meq_slice_port_rp.sv    Register port handshake on the rp_clk side
// ----------------------------------------------------------------------------

module meq_slice_port_rp (
  input  logic        rp_clk,
  input  logic        port_reset,
  input  logic        scan_en,

  // Pins
  input  logic        rp_req,
  input  logic        rp_write,
  input  logic [9:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,

  // Crossing to the core side
  output logic        request_level,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_level,
  input  logic [31:0] result
);

  logic request_pin;
  logic request_held;
  logic acknowledge_sync;
  logic idle;
  logic load_request;
  logic load_result;
  logic request_clk;
  logic result_clk;

  assign idle = ~request_level & ~rp_ack;

  // Request pin
  always_ff @(posedge rp_clk) begin
    if (port_reset) begin
      request_pin <= 1'b0;
    end
    else begin
      request_pin <= rp_req;
    end
  end

  // Request word
  // The word follows the pins only while idle and out of reset. It must hold
  // through a reset, because the core side may still be taking it while the
  // synchronized request falls, so its gate gets no reset.
  assign load_request = idle & ~port_reset;

  meq_clock_gate u_request_gate (
    .clk       (rp_clk),
    .enable    (load_request),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write   <= rp_write;
    request_address <= rp_addr;
    request_data    <= rp_wdata;
  end

  // Acknowledge from the core side
  meq_sync u_sync_acknowledge (
    .clk (rp_clk),
    .d   (acknowledge_level),
    .q   (acknowledge_sync)
  );

  // Four-phase handshake
  // A request is taken only while rp_req is high at the edge and was high one
  // cycle before, so the word is loaded from the master's fields, and only
  // once the previous acknowledge has fallen, which also keeps a stale
  // acknowledge from an interrupted access out after a reset. request_held
  // records that rp_req has stayed high since the request was taken. The
  // core side's acknowledge raises rp_ack only while it is still set;
  // otherwise the request is withdrawn unanswered, and the port is idle again
  // once that acknowledge has fallen.
  always_ff @(posedge rp_clk) begin
    if (port_reset) begin
      request_level <= 1'b0;
      request_held  <= 1'b0;
      rp_ack        <= 1'b0;
    end
    else if (idle) begin
      request_level <= request_pin & rp_req & ~acknowledge_sync;
      request_held  <= 1'b1;
    end
    else if (~rp_ack) begin
      request_held <= request_held & rp_req;
      if (acknowledge_sync) begin
        if (request_held & rp_req) begin
          rp_ack <= 1'b1;
        end
        else begin
          request_level <= 1'b0;
        end
      end
    end
    else if (~request_pin) begin
      request_level <= 1'b0;
      rp_ack        <= 1'b0;
    end
  end

  // Read data, loaded as rp_ack rises
  assign load_result = request_level & ~rp_ack & acknowledge_sync & request_held & rp_req;

  meq_clock_gate u_result_gate (
    .clk       (rp_clk),
    .enable    (load_result),
    .reset     (port_reset),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (port_reset) begin
      rp_rdata <= '0;
    end
    else begin
      rp_rdata <= result;
    end
  end

endmodule
