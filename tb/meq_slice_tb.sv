// ----------------------------------------------------------------------------
// meq_slice_tb.sv    Self-checking testbench of the slice
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module meq_slice_tb;

  localparam int STIM_LINES   = 16384;
  localparam int EXPECT_LINES = 16384;
  localparam int EVENT_LINES  = 2048;
  localparam int HISTORY      = 1024;
  localparam int REPORT_LIMIT = 20;

  localparam int EV_PILOT      = 1;
  localparam int EV_TRAINING   = 2;
  localparam int EV_ERROR      = 3;
  localparam int EV_FRAME_SIGN = 4;

  // ==========================================================================
  // Clocks and run parameters
  // ==========================================================================

  string test;
  string cases;
  real   period_ns;
  real   rp_period_ns;
  logic  clk    = 1'b0;
  logic  rp_clk = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    // Folder of the runs' vectors, from the project's root
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.709;
    if (!$value$plusargs("rp_period_ns=%f", rp_period_ns))
      rp_period_ns = 4.0;
    $display("run %s: clk %0.3f ns, rp_clk %0.3f ns", test, period_ns, rp_period_ns);
  end

  initial begin
    #(0.01);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // rp_clk starts with an offset so that its edges rarely meet those of clk
  initial begin
    #(1.313);
    forever #(rp_period_ns / 2.0) rp_clk = ~rp_clk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         rst_n;
  logic [191:0] smp_data;
  logic         smp_valid;
  logic         smp_frame;
  logic [127:0] eq_data;
  logic         eq_valid;
  logic         eq_frame;
  logic [511:0] txb_in;
  logic [511:0] txb_out;
  logic         rp_rst_n;
  logic         rp_req;
  logic         rp_write;
  logic [9:0]   rp_addr;
  logic [31:0]  rp_wdata;
  logic         rp_ack;
  logic [31:0]  rp_rdata;
  logic [23:0]  scan_out;

  logic         stim_rst_n;
  logic         port_rst_n;

  assign rst_n = stim_rst_n & port_rst_n;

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

  // ==========================================================================
  // Register port
  // ==========================================================================

  int unsigned cycle;
  int unsigned pending_start;
  int unsigned port_errors;
  int unsigned core_reset_rp_cycles;
  logic        port_done;

  // rst_n must cover 16 clk cycles and 3 rp_clk cycles
  always_comb begin
    core_reset_rp_cycles = $rtoi((16.0 * period_ns) / rp_period_ns) + 1;
    if (core_reset_rp_cycles < 3)
      core_reset_rp_cycles = 3;
  end

  meq_tb_port u_port (
    .rp_clk               (rp_clk),
    .cycle                (cycle),
    .core_rst_seen        (rst_n),
    .core_reset_rp_cycles (core_reset_rp_cycles),
    .rp_rst_n             (rp_rst_n),
    .core_rst_n           (port_rst_n),
    .rp_req               (rp_req),
    .rp_write             (rp_write),
    .rp_addr              (rp_addr),
    .rp_wdata             (rp_wdata),
    .rp_ack               (rp_ack),
    .rp_rdata             (rp_rdata),
    .pending_start        (pending_start),
    .errors               (port_errors),
    .done                 (port_done)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [215:0] stim_mem   [STIM_LINES];
  logic [151:0] expect_mem [EXPECT_LINES];
  logic [151:0] alt_mem    [EXPECT_LINES];
  logic [399:0] event_mem  [EVENT_LINES];
  logic [31:0]  params     [16];

  int unsigned  stim_count;
  int unsigned  expect_count;
  int unsigned  event_count;
  int unsigned  total_cycles;
  int unsigned  watchdog;
  int unsigned  error_pairs;
  logic         figures;
  logic         use_alt;
  logic         error_check;
  logic         loaded = 1'b0;

  initial begin
    #(0.001);
    $readmemh({cases, "/", test, "/params.hex"}, params);
    $readmemh({cases, "/", test, "/stim.hex"}, stim_mem);
    $readmemh({cases, "/", test, "/expect.hex"}, expect_mem);
    $readmemh({cases, "/", test, "/expect_alt.hex"}, alt_mem);
    $readmemh({cases, "/", test, "/events.hex"}, event_mem);
    stim_count   = params[0];
    expect_count = params[1];
    event_count  = params[3];
    figures      = params[4][0];
    use_alt      = params[4][1];
    error_check  = params[4][2];
    watchdog     = params[6];
    error_pairs  = params[7];
    total_cycles = params[8];
    if (stim_count == 0 || total_cycles == 0) begin
      $display("BENCH FAIL");
      $error("no vectors for run %s", test);
      $finish;
    end
    loaded = 1'b1;
  end

  // ==========================================================================
  // Stimulus and output check
  // ==========================================================================

  int unsigned  stim_line;
  int unsigned  stim_left;
  int unsigned  expect_line;
  int unsigned  expect_left;
  int unsigned  real_cycles;
  int unsigned  errors;
  logic         main_ok;
  logic         alt_ok;
  logic         running;
  logic         first_edge;
  logic [127:0] out_history [HISTORY];

  task automatic mismatch(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("MISMATCH cycle %0d: %s", cycle, text);
  endtask

  task automatic drive(input logic [215:0] word);
    stim_rst_n <= word[194];
    smp_valid  <= word[193];
    smp_frame  <= word[192];
    smp_data   <= word[191:0];
  endtask

  initial begin
    stim_rst_n  = 1'b0;
    smp_valid   = 1'b0;
    smp_frame   = 1'b0;
    smp_data    = '0;
    cycle       = 0;
    real_cycles = 0;
    errors      = 0;
    main_ok     = 1'b1;
    alt_ok      = 1'b1;
    running     = 1'b0;
    first_edge  = 1'b1;
    wait (loaded);
    stim_line   = 0;
    stim_left   = stim_mem[0][215:200];
    expect_line = 0;
    expect_left = expect_mem[0][151:136];
    drive(stim_mem[0]);
    running     = 1'b1;
  end

  task automatic check_outputs();
    logic [151:0] want;
    logic [151:0] other;
    logic         main_match;
    logic         alt_match;
    want  = expect_mem[expect_line];
    other = alt_mem[expect_line];
    if (!want[130])
      return;
    main_match = eq_valid === want[129] && eq_frame === want[128] && eq_data === want[127:0];
    alt_match  = use_alt && other[130] && eq_valid === other[129] && eq_frame === other[128]
                 && eq_data === other[127:0];
    if (!use_alt) begin
      if (!main_match)
        mismatch($sformatf("eq_valid %b eq_frame %b eq_data %032h, expected %b %b %032h",
                           eq_valid, eq_frame, eq_data, want[129], want[128], want[127:0]));
      return;
    end
    main_ok = main_ok && main_match;
    alt_ok  = alt_ok && alt_match;
    if (!main_ok && !alt_ok)
      mismatch($sformatf("eq_valid %b eq_frame %b eq_data %032h, expected %b %b %032h or %032h",
                         eq_valid, eq_frame, eq_data, want[129], want[128], want[127:0], other[127:0]));
    if (!main_ok && !alt_ok) begin
      main_ok = 1'b1;
      alt_ok  = 1'b1;
    end
  endtask

  always @(posedge clk) begin
    real_cycles <= real_cycles + 1;
    if (running) begin
      check_outputs();
      if (first_edge) begin
        out_history[cycle % HISTORY] = eq_data;
        port_events();
      end
      figure_sample();

      if (stim_mem[stim_line][195] && pending_start <= cycle) begin
        first_edge <= 1'b0;
      end
      else if (cycle + 1 >= total_cycles) begin
        running <= 1'b0;
        finish_run();
      end
      else begin
        first_edge <= 1'b1;
        cycle      <= cycle + 1;
        if (stim_left > 0)
          stim_left = stim_left - 1;
        else begin
          stim_line = stim_line + 1;
          stim_left = stim_mem[stim_line][215:200];
        end
        if (expect_left > 0)
          expect_left = expect_left - 1;
        else begin
          expect_line = expect_line + 1;
          expect_left = expect_mem[expect_line][151:136];
        end
        drive(stim_mem[stim_line]);
      end
    end
  end

  // ==========================================================================
  // Transmit bus
  // ==========================================================================

  logic [511:0] txb_sent [4];

  always @(posedge clk) begin
    logic [511:0] value;
    if (real_cycles >= 4 && txb_out !== txb_sent[(real_cycles - 2) % 4])
      mismatch($sformatf("txb_out %0h, expected %0h", txb_out[63:0], txb_sent[(real_cycles - 2) % 4][63:0]));
    for (int i = 0; i < 16; i++)
      value[32 * i +: 32] = $urandom;
    txb_in <= value;
    txb_sent[(real_cycles + 1) % 4] <= value;
  end

  // ==========================================================================
  // Port events and figures
  // ==========================================================================

  int unsigned event_index = 0;
  int          pilot_worst = -1;
  int          training_worst = -1;
  int unsigned pilot_seen = 0;
  int unsigned training_seen = 0;
  longint      error_sum [8];
  int unsigned error_count [8];
  int unsigned first_valid = 0;
  int unsigned last_valid = 0;
  int unsigned valid_beats = 0;
  // Sustained section: the edges that take the first and the last valid input beat
  realtime     stream_first_edge = 0.0;
  realtime     stream_last_edge = 0.0;
  int unsigned stream_first_cycle = 0;
  int unsigned stream_last_cycle = 0;
  int unsigned stream_beats = 0;

  initial begin
    for (int g = 0; g < 8; g++) begin
      error_sum[g]   = 0;
      error_count[g] = 0;
    end
  end

  task automatic port_events();
    logic [399:0] word;
    int           kind;
    int unsigned  in_cycle;
    int unsigned  out_cycle;
    int unsigned  prev_cycle;
    logic [31:0]  extra;
    logic [127:0] alt_first;
    logic [127:0] alt_prev;
    while (event_index < event_count) begin
      word       = event_mem[event_index];
      kind       = word[399:396];
      in_cycle   = word[395:364];
      out_cycle  = word[363:332];
      prev_cycle = word[331:300];
      extra      = word[299:268];
      alt_first  = word[255:128];
      alt_prev   = word[127:0];
      if (out_cycle > cycle)
        break;
      event_index++;
      if (out_cycle < cycle)
        continue;
      case (kind)
        EV_PILOT, EV_TRAINING: begin
          // The update shows in this beat and not in the one before.
          if (eq_data !== alt_first && prev_cycle + HISTORY > cycle && out_history[prev_cycle % HISTORY] !== alt_prev) begin
            if (kind == EV_PILOT) begin
              pilot_seen++;
              if (int'(out_cycle - in_cycle) > pilot_worst)
                pilot_worst = out_cycle - in_cycle;
            end
            else begin
              training_seen++;
              if (int'(out_cycle - in_cycle) > training_worst)
                training_worst = out_cycle - in_cycle;
            end
          end
        end
        EV_ERROR: begin
          int slot;
          int group;
          int amplitude;
          int error;
          slot      = extra[1:0];
          amplitude = extra[12:6];
          group     = extra[19:16];
          for (int c = 0; c < 4; c++) begin
            error = (extra[2 + c] ? -amplitude : amplitude) - int'($signed(eq_data[32 * c + 8 * slot +: 8]));
            error_sum[group] += error < 0 ? -error : error;
            error_count[group]++;
          end
        end
        EV_FRAME_SIGN: begin
          int slot;
          slot = extra[1:0];
          if (eq_frame !== 1'b1)
            mismatch("eq_frame low on the beat that holds the frame's first symbol");
          for (int c = 0; c < 4; c++)
            if (eq_data[32 * c + 8 * slot + 7] !== extra[4 + c])
              mismatch($sformatf("component %0d of slot %0d at eq_frame has the wrong sign", c, slot));
        end
        default: mismatch("unknown event");
      endcase
    end
  endtask

  // smp_valid read at an edge is the value that the slice takes at that edge
  always @(posedge clk) begin
    if (running && rst_n === 1'b1 && smp_valid === 1'b1) begin
      if (stream_beats == 0) begin
        stream_first_edge  = $realtime;
        stream_first_cycle = real_cycles;
      end
      stream_last_edge  = $realtime;
      stream_last_cycle = real_cycles;
      stream_beats++;
    end
  end

  task automatic figure_sample();
    if (first_edge && eq_valid === 1'b1) begin
      if (valid_beats == 0)
        first_valid = cycle;
      last_valid = cycle;
      valid_beats++;
    end
  endtask

  task automatic finish_run();
    real spc;
    if (!port_done)
      mismatch("register port operations left over at the end");
    if (use_alt && !main_ok && !alt_ok)
      mismatch("output matches neither allowed outcome");
    if (use_alt)
      $display("free outcome: first expectation %0s, second %0s", main_ok ? "matches" : "differs",
               alt_ok ? "matches" : "differs");
    if (error_check) begin
      for (int p = 0; p < error_pairs; p++) begin
        if (error_count[2 * p] == 0 || error_count[2 * p + 1] == 0)
          mismatch($sformatf("no pilot errors seen for offset %0d", p));
        else begin
          $display("offset %0d: mean pilot error %0.2f early, %0.2f late", p,
                   real'(error_sum[2 * p]) / error_count[2 * p],
                   real'(error_sum[2 * p + 1]) / error_count[2 * p + 1]);
          if (2 * error_sum[2 * p + 1] * error_count[2 * p] >= error_sum[2 * p] * error_count[2 * p + 1])
            mismatch($sformatf("pilot error did not halve over the frame at offset %0d", p));
        end
      end
    end
    if (figures) begin
      if (pilot_seen == 0 || training_seen == 0 || valid_beats == 0)
        mismatch("a figure could not be measured at the ports");
      else begin
        spc = 4.0 * valid_beats / (last_valid - first_valid + 1);
        $display("FIGURE symbols_per_cycle %0.3f", spc);
        $display("FIGURE pilot_latency_cycles %0d", pilot_worst);
        $display("FIGURE training_latency_cycles %0d", training_worst);
        $display("updates seen at the ports: %0d pilot, %0d training", pilot_seen, training_seen);
        // The power window: whole clock periods from the edge that takes the first valid
        // input beat to one period after the edge that takes the last
        $display("FIGURE stream_start_ns %0.3f", stream_first_edge);
        $display("FIGURE stream_end_ns %0.3f", stream_last_edge + period_ns);
        $display("FIGURE stream_cycles %0d", stream_last_cycle - stream_first_cycle + 1);
        $display("FIGURE stream_valid_beats %0d", stream_beats);
      end
    end
    if (errors + port_errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d output and %0d port mismatches", errors, port_errors);
      $display("BENCH FAIL");
      $error("run %s failed", test);
    end
    $finish;
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge clk) begin
    if (loaded && real_cycles > watchdog) begin
      $display("watchdog: %0d clk cycles at stimulus cycle %0d, port op pending from %0d", real_cycles, cycle,
               pending_start);
      $display("BENCH FAIL");
      $error("watchdog expired");
      $finish;
    end
  end

endmodule
