// ----------------------------------------------------------------------------
// meq_tb_port.sv    Register-port master and reset driver of the testbench
// ----------------------------------------------------------------------------

module meq_tb_port #(
  parameter int OP_LINES = 2048
) (
  input  logic        rp_clk,
  input  int unsigned cycle,
  input  logic        core_rst_seen,
  input  int unsigned core_reset_rp_cycles,
  output logic        rp_rst_n,
  output logic        core_rst_n,
  output logic        rp_req,
  output logic        rp_write,
  output logic [9:0]  rp_addr,
  output logic [31:0] rp_wdata,
  input  logic        rp_ack,
  input  logic [31:0] rp_rdata,
  output int unsigned pending_start,
  output int unsigned errors,
  output logic        done
);

  localparam int OP_WRITE       = 1;
  localparam int OP_READ        = 2;
  localparam int OP_RP_RESET    = 3;
  localparam int OP_WRITE_RPRST = 4;
  localparam int OP_XFER_RESET  = 5;
  localparam int ACK_LIMIT      = 600;
  localparam int REPORT_LIMIT   = 20;

  logic [415:0] op_mem [OP_LINES];
  logic [31:0]  params [16];

  // Decoded operation
  int unsigned  op_index;
  int           kind;
  logic         hold;
  logic [1:0]   sel;
  int           k;
  logic [9:0]   addr;
  logic [31:0]  wdata;
  int unsigned  start;
  int unsigned  finish;
  int unsigned  earliest;
  int           allowed_count;
  logic [31:0]  allowed [8];

  // Monitor state
  logic [31:0]  rdata_seen;
  logic         reset_window;
  int           reset_quiet = 8;
  logic         ack_last;
  logic [31:0]  rdata_last;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH port op %0d (kind %0d addr %03h) at cycle %0d: %s", op_index, kind, addr, cycle, text);
  endtask

  function automatic bit is_allowed(input logic [31:0] value);
    for (int i = 0; i < allowed_count; i++)
      if (allowed[i] == value)
        return 1;
    return 0;
  endfunction

  function automatic string allowed_text();
    string text;
    text = "";
    for (int i = 0; i < allowed_count; i++)
      text = {text, $sformatf(" %08h", allowed[i])};
    return text;
  endfunction

  // ==========================================================================
  // Handshake steps
  // ==========================================================================

  // One rp_clk cycle: outputs sampled at the falling edge, driven at the next rising edge.
  task automatic tick();
    @(negedge rp_clk);
    @(posedge rp_clk);
  endtask

  task automatic wait_ack(input logic level, output bit ok);
    int count;
    count = 0;
    ok = 1;
    forever begin
      @(negedge rp_clk);
      if (rp_ack == level) begin
        rdata_seen = rp_rdata;
        break;
      end
      count++;
      if (count > ACK_LIMIT) begin
        fail($sformatf("rp_ack did not go to %0d", level));
        ok = 0;
        break;
      end
    end
    @(posedge rp_clk);
  endtask

  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output bit ok);
    rp_req   <= 1'b1;
    rp_write <= write;
    rp_addr  <= address;
    rp_wdata <= data;
    wait_ack(1'b1, ok);
    rdata = rdata_seen;
    if (ok && earliest != 0 && cycle < earliest)
      fail($sformatf("acknowledged at cycle %0d before the memory was free at %0d", cycle, earliest));
    rp_req <= 1'b0;
    if (ok)
      wait_ack(1'b0, ok);
  endtask

  // ==========================================================================
  // Reset steps
  // ==========================================================================

  task automatic release_check(input logic rp_side);
    @(negedge rp_clk);
    if (rp_ack !== 1'b0)
      fail("rp_ack high at the end of a reset");
    if (rp_side && rp_rdata !== 32'h0)
      fail($sformatf("rp_rdata %08h after a register port reset", rp_rdata));
    @(posedge rp_clk);
  endtask

  // Starts at a rising edge; holds each reset for its minimum length.
  task automatic pulse_resets(input logic [1:0] which, input bit raise_during);
    int rp_len;
    int core_len;
    int longest;
    logic ack_before;
    int settle;
    rp_len   = which[0] ? 3 : 0;
    core_len = which[1] ? core_reset_rp_cycles : 0;
    longest  = rp_len > core_len ? rp_len : core_len;
    if (which[0])
      rp_rst_n <= 1'b0;
    if (which[1])
      core_rst_n <= 1'b0;
    // An acknowledge already in flight may still rise until the reset has crossed its synchronizers:
    // two rp_clk stages for rp_rst_n, and one more for rst_n, which is synchronized in the core first.
    settle = which[1] ? 4 : 3;
    ack_before = rp_ack;
    for (int c = 1; c <= longest; c++) begin
      @(negedge rp_clk);
      if (c > settle && rp_ack === 1'b1 && ack_before !== 1'b1)
        fail("rp_ack rose during a reset");
      ack_before = rp_ack;
      @(posedge rp_clk);
      if (raise_during && c == 1) begin
        rp_req   <= 1'b1;
        rp_write <= 1'b1;
        rp_addr  <= addr;
        rp_wdata <= wdata;
      end
      if (c == rp_len)
        rp_rst_n <= 1'b1;
      if (c == core_len)
        core_rst_n <= 1'b1;
    end
  endtask

  // ==========================================================================
  // Operations
  // ==========================================================================

  task automatic do_write_read();
    logic [31:0] rdata;
    bit          ok;
    access(kind == OP_WRITE, addr, wdata, rdata, ok);
    if (!ok)
      return;
    if (kind == OP_WRITE && rdata !== 32'h0)
      fail($sformatf("write returned rp_rdata %08h", rdata));
    if (kind == OP_READ && allowed_count > 0 && !is_allowed(rdata))
      fail($sformatf("read %08h, allowed%s", rdata, allowed_text()));
  endtask

  task automatic do_write_rp_reset();
    bit early;
    rp_req   <= 1'b1;
    rp_write <= 1'b1;
    rp_addr  <= addr;
    rp_wdata <= wdata;
    early = 0;
    for (int c = 0; c < k; c++) begin
      @(negedge rp_clk);
      if (rp_ack)
        early = 1;
      @(posedge rp_clk);
    end
    if (early)
      fail("sequence write was acknowledged before the register port reset; it did not wait");
    rp_req <= 1'b0;
    pulse_resets(2'b01, 0);
    release_check(1'b1);
  endtask

  // A write with a reset at rp_clk cycle k of its transfer, then a readback of the register.
  task automatic do_transfer_reset();
    logic [31:0] old_value;
    logic [31:0] reset_value;
    logic [31:0] rdata;
    logic [31:0] expect_a;
    logic [31:0] expect_b;
    bit          ok;
    bit          req_high;
    bit          seen_before;
    int          phase;
    old_value   = allowed[0];
    reset_value = allowed[1];
    seen_before = 0;
    req_high    = 0;

    if (k == -2) begin
      pulse_resets(sel, 1);
      req_high = 1;
    end
    else if (k == -1) begin
      pulse_resets(sel, 0);
      rp_req   <= 1'b1;
      rp_write <= 1'b1;
      rp_addr  <= addr;
      rp_wdata <= wdata;
      req_high = 1;
    end
    else begin
      rp_req   <= 1'b1;
      rp_write <= 1'b1;
      rp_addr  <= addr;
      rp_wdata <= wdata;
      phase = 1;
      for (int c = 0; c < k; c++) begin
        @(negedge rp_clk);
        if (phase == 1 && rp_ack) begin
          seen_before = 1;
          phase = 2;
          @(posedge rp_clk);
          rp_req <= 1'b0;
        end
        else begin
          if (phase == 2 && !rp_ack)
            phase = 3;
          @(posedge rp_clk);
        end
      end
      req_high = (phase == 1) && !(sel[0] && !hold);
      if (phase == 1 && sel[0] && !hold)
        rp_req <= 1'b0;
      pulse_resets(sel, 0);
    end
    release_check(sel[0]);

    if (req_high) begin
      wait_ack(1'b1, ok);
      if (!ok)
        return;
      rp_req <= 1'b0;
      wait_ack(1'b0, ok);
      if (!ok)
        return;
      expect_a = wdata;
      expect_b = wdata;
    end
    else if (seen_before) begin
      expect_a = sel[1] ? reset_value : wdata;
      expect_b = expect_a;
    end
    else begin
      expect_a = sel[1] ? reset_value : old_value;
      expect_b = sel[1] ? reset_value : wdata;
    end

    repeat (4) tick();
    access(1'b0, addr, 32'h0, rdata, ok);
    $display("transfer reset %0d at cycle %0d (hold %0d): acknowledge before %0d, request high after %0d, read %08h",
             sel, k, hold, seen_before, req_high, rdata);
    if (ok && rdata !== expect_a && rdata !== expect_b)
      fail($sformatf("after reset %0d at transfer cycle %0d (hold %0d) read %08h, allowed %08h %08h",
                     sel, k, hold, rdata, expect_a, expect_b));
  endtask

  // ==========================================================================
  // Operation list
  // ==========================================================================

  task automatic decode(input logic [415:0] word);
    earliest      = word[415:384];
    kind          = word[383:380];
    hold          = word[379];
    sel           = word[377:376];
    k             = $signed(word[375:368]);
    addr          = word[365:356];
    wdata         = word[355:324];
    start         = word[323:292];
    finish        = word[291:260];
    allowed_count = word[259:256];
    for (int i = 0; i < 8; i++)
      allowed[i] = word[32 * i +: 32];
  endtask

  initial begin
    string test;
    string cases;
    int unsigned count;
    errors        = 0;
    done          = 0;
    op_index      = 0;
    rp_rst_n      = 1'b0;
    core_rst_n    = 1'b1;
    rp_req        = 1'b0;
    rp_write      = 1'b0;
    rp_addr       = '0;
    rp_wdata      = '0;
    pending_start = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    $readmemh({cases, "/", test, "/params.hex"}, params);
    $readmemh({cases, "/", test, "/ops.hex"}, op_mem);
    count = params[2];

    repeat (4) @(posedge rp_clk);
    rp_rst_n <= 1'b1;

    for (op_index = 0; op_index < count; op_index++) begin
      decode(op_mem[op_index]);
      pending_start = start;
      while (cycle < start)
        @(posedge rp_clk);
      case (kind)
        OP_WRITE, OP_READ: do_write_read();
        OP_RP_RESET: begin
          pulse_resets(2'b01, 0);
          release_check(1'b1);
        end
        OP_WRITE_RPRST: do_write_rp_reset();
        OP_XFER_RESET: do_transfer_reset();
        default: fail("unknown operation");
      endcase
      if (cycle > finish)
        fail($sformatf("completed at cycle %0d, after the end of its window at %0d", cycle, finish));
    end
    pending_start = 32'hFFFF_FFFF;
    done = 1;
  end

  // ==========================================================================
  // Read data holds between acknowledges
  // ==========================================================================

  always @(negedge rp_clk) begin
    reset_window = !rp_rst_n || !core_rst_n || !core_rst_seen;
    if (reset_window)
      reset_quiet <= 8;
    else if (reset_quiet > 0)
      reset_quiet <= reset_quiet - 1;
    if (rp_rdata !== rdata_last && !(rp_ack && !ack_last) && !reset_window && reset_quiet == 0)
      fail($sformatf("rp_rdata changed from %08h to %08h without rp_ack rising", rdata_last, rp_rdata));
    ack_last   <= rp_ack;
    rdata_last <= rp_rdata;
  end

endmodule
