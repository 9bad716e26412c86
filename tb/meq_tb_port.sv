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

  // Requests across a reset. Kinds 6 to 8 are left to ECO 1's bench, which is patched onto this file.
  localparam int OP_RAISE_RESET = 9;
  localparam int OP_HOLD_RESET  = 10;
  localparam int ADDR_ID        = 0;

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
      if (kind == OP_RAISE_RESET || kind == OP_HOLD_RESET) begin
        do_request_reset();
        continue;
      end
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

  // ==========================================================================
  // Requests across a reset
  // ==========================================================================

  // Fields of OP_RAISE_RESET and OP_HOLD_RESET: sel is the reset kind, k the rp_clk cycle of the
  // first request at which the resets fall, addr and wdata the register and the value of a write.
  // Bits 378 and 367:366 hold the rp_clk edges that the request stays up once the resets end, less
  // one. With hold it stays up until rp_ack. allowed[0] and [1] hold the register's value before
  // the operation and its reset value, allowed[2] the value that the write leaves in it
  // (OP_RAISE_RESET) or the ID.

  // Acknowledge watch
  logic        watch          = 1'b0;
  logic        watch_req      = 1'b0;
  logic        watch_ack      = 1'b0;
  logic        watch_in_reset = 1'b0;
  int          watch_tag      = 0;
  int          request_tag    = 0;
  int          request_edges  = 0;
  int          reset_gap      = 0;
  bit          raised_in_reset;
  bit          tag_checked    [4];
  logic [31:0] tag_value      [4];
  int          answers        [4];

  // Each rp_clk edge is judged at the falling edge after it. The master drives rp_req and the
  // resets at rising edges, so their values at an edge are the ones seen a falling edge earlier.
  // request_tag names the request that the master has up, and an acknowledge is counted for it.
  always @(negedge rp_clk) begin
    logic req;
    int   tag;
    req       = watch_req;
    tag       = watch_tag;
    reset_gap = watch_in_reset ? 0 : reset_gap + 1;
    if (!req) begin
      request_edges   = 0;
      raised_in_reset = 0;
    end
    else begin
      request_edges++;
      if (request_edges == 1)
        raised_in_reset = watch_in_reset;
    end

    if (watch && rp_ack === 1'b1 && watch_ack !== 1'b1) begin
      if (!req)
        fail("rp_ack rose at an rp_clk edge with rp_req low");
      else begin
        if (request_edges == 1)
          fail("rp_ack rose at the first rp_clk edge of its request");
        // A request raised in a reset is taken at the earliest at the first edge after it.
        else if (raised_in_reset && reset_gap < 2)
          fail($sformatf("rp_ack rose %0d rp_clk edges after the resets for a request raised in them", reset_gap));
        if (tag_checked[tag] && rp_rdata !== tag_value[tag])
          fail($sformatf("rp_ack rose with rp_rdata %08h for a request that reads %08h", rp_rdata, tag_value[tag]));
        answers[tag]++;
      end
    end

    watch_ack      = rp_ack;
    watch_req      = rp_req;
    watch_tag      = request_tag;
    watch_in_reset = !rp_rst_n || !core_rst_n;
  end

  // Called from the operation list ahead of its case statement, which ECO 1's patch extends, so
  // that the patch still applies without fuzz.
  task automatic do_request_reset();
    pending_start = start;
    while (cycle < start)
      @(posedge rp_clk);
    if (kind == OP_RAISE_RESET)
      do_raise_reset();
    else
      do_hold_reset();
    if (cycle > finish)
      fail($sformatf("completed at cycle %0d, after the end of its window at %0d", cycle, finish));
  endtask

  task automatic start_watch();
    for (int t = 0; t < 4; t++) begin
      tag_checked[t] = 0;
      answers[t]     = 0;
    end
    watch = 1;
  endtask

  function automatic int edges_up();
    return 1 + int'({op_mem[op_index][378], op_mem[op_index][367:366]});
  endfunction

  function automatic int reset_edges();
    int rp_len;
    int core_len;
    rp_len   = sel[0] ? 3 : 0;
    core_len = sel[1] ? core_reset_rp_cycles : 0;
    return rp_len > core_len ? rp_len : core_len;
  endfunction

  // A write cut by the resets at its cycle k, and a read of the same register raised inside them.
  // The master is reset with the slice: it lowers the write after the resets' first edge and
  // raises the read at the next edge at which it has seen rp_ack low.
  task automatic do_raise_reset();
    logic [31:0] rdata;
    logic [31:0] fresh;
    logic [31:0] expect_a;
    logic [31:0] expect_b;
    int unsigned errors_before;
    int          longest;
    int          count;
    bit          ok;
    bit          ack;
    bit          raised;
    bit          lowered;
    bit          answered;
    errors_before = errors;
    longest       = reset_edges();
    start_watch();
    tag_checked[1] = 1;
    tag_value[1]   = 32'h0;

    // Write
    request_tag = 1;
    rp_req   <= 1'b1;
    rp_write <= 1'b1;
    rp_addr  <= addr;
    rp_wdata <= wdata;
    for (int c = 0; c < k; c++) begin
      @(negedge rp_clk);
      ack = rp_ack === 1'b1;
      @(posedge rp_clk);
      if (ack)
        rp_req <= 1'b0;
    end

    // Resets, and the read raised inside them
    raised   = 0;
    lowered  = 0;
    answered = 0;
    count    = 0;
    fork
      pulse_resets(sel, 0);
      while (!lowered) begin
        @(negedge rp_clk);
        ack = rp_ack === 1'b1;
        if (raised && ack) begin
          answered = 1;
          rdata    = rp_rdata;
        end
        @(posedge rp_clk);
        count++;
        if (count == 1) begin
          rp_req <= 1'b0;
        end
        else if (!raised && !ack) begin
          request_tag = 2;
          rp_req   <= 1'b1;
          rp_write <= 1'b0;
          rp_addr  <= addr;
          rp_wdata <= 32'h0;
          raised   = 1;
        end
        else if (raised && (answered || (!hold && count >= longest + edges_up()))) begin
          rp_req  <= 1'b0;
          lowered = 1;
        end
        else if (count > longest + ACK_LIMIT) begin
          fail("rp_ack did not rise for the read raised in the resets");
          rp_req  <= 1'b0;
          lowered = 1;
        end
      end
    join

    // A late acknowledge shows up here with rp_req low
    wait_ack(1'b0, ok);
    repeat (16) tick();

    request_tag = 3;
    access(1'b0, addr, 32'h0, fresh, ok);
    request_tag = 0;
    watch       = 0;

    if (sel[1]) begin
      expect_a = allowed[1];
      expect_b = allowed[1];
    end
    else if (answers[1] > 0) begin
      expect_a = allowed[2];
      expect_b = allowed[2];
    end
    else begin
      expect_a = allowed[0];
      expect_b = allowed[2];
    end
    if (answered && rdata !== expect_a && rdata !== expect_b)
      fail($sformatf("read raised in reset %0d returned %08h, allowed %08h %08h", sel, rdata, expect_a, expect_b));
    if (ok && fresh !== expect_a && fresh !== expect_b)
      fail($sformatf("register reads %08h after reset %0d, allowed %08h %08h", fresh, sel, expect_a, expect_b));
    else if (ok && answered && fresh !== rdata)
      fail($sformatf("register reads %08h after the read raised in reset %0d returned %08h", fresh, sel, rdata));
    $display("read raised in reset %0d at cycle %0d of a write, up %0s: write acknowledged %0d, read %0s, then %08h%0s",
             sel, k, hold ? "until rp_ack" : $sformatf("%0d edges", edges_up()), answers[1] > 0,
             answered ? $sformatf("%08h", rdata) : "unanswered", fresh,
             errors == errors_before ? "" : $sformatf(", %0d mismatches", errors - errors_before));
  endtask

  // A read of ID held up through the resets, which fall at its cycle k, and so taken again after
  // them. The master lowers it once the resets end, drives a write of wdata while rp_req is low,
  // and reads the register as soon as rp_ack is low.
  task automatic do_hold_reset();
    logic [31:0] rdata;
    logic [31:0] fresh;
    logic [31:0] expected;
    int unsigned errors_before;
    bit          ok;
    errors_before = errors;
    expected      = sel[1] ? allowed[1] : allowed[0];
    start_watch();
    tag_checked[1] = 1;
    tag_value[1]   = allowed[2];

    request_tag = 1;
    rp_req   <= 1'b1;
    rp_write <= 1'b0;
    rp_addr  <= 10'(ADDR_ID);
    rp_wdata <= 32'h0;
    repeat (k) tick();
    pulse_resets(sel, 0);
    release_check(sel[0]);
    repeat (edges_up() - 1) tick();

    // Fields free while rp_req is low. They change half a cycle after rp_req falls, as a master's
    // outputs change after its clock edge; changed at that edge, they would race the port's gated
    // word register in a simulation of the netlist without delays.
    request_tag = 0;
    rp_req   <= 1'b0;
    @(negedge rp_clk);
    rp_write <= 1'b1;
    rp_addr  <= addr;
    rp_wdata <= wdata;
    wait_ack(1'b0, ok);

    request_tag = 2;
    access(1'b0, addr, 32'h0, rdata, ok);
    if (ok && rdata !== expected)
      fail($sformatf("read after the held ID read returned %08h, expected %08h", rdata, expected));
    repeat (4) tick();
    request_tag = 3;
    access(1'b0, addr, 32'h0, fresh, ok);
    request_tag = 0;
    watch       = 0;
    if (ok && fresh !== expected)
      fail($sformatf("register reads %08h after reset %0d, expected %08h", fresh, sel, expected));
    $display("ID read held through reset %0d from its cycle %0d, lowered after %0d edges: %0d acknowledges, read %08h, then %08h%0s",
             sel, k, edges_up(), answers[1], rdata, fresh,
             errors == errors_before ? "" : $sformatf(", %0d mismatches", errors - errors_before));
  endtask

endmodule
