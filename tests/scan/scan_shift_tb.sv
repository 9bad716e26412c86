// ----------------------------------------------------------------------------
// scan_shift_tb.sv    Shift test of every scan chain of one level
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The level is chosen at compile time: SCAN_TOP names the netlist's module,
// SCAN_CHAINS its chain count, and SCAN_PORT_CLOCK adds the rp_clk domain.
module scan_shift_tb;

  localparam int    CHAINS    = `SCAN_CHAINS;
  localparam int    PATTERN   = 256;
  localparam real   PERIOD_NS = 10.0;

  // ==========================================================================
  // Chain plan
  // ==========================================================================

  int length [CHAINS];
  int longest;
  int cycles;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain])) begin
        $error("no planned length for chain %0d", chain);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + PATTERN;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic              clk      = 1'b0;
  logic              rst_n    = 1'b1;
  logic              scan_en  = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs stay open, so any path from them into a chain shows as X.
  `SCAN_TOP dut (
`ifdef SCAN_PORT_CLOCK
    .rp_clk   (clk),
    .rp_rst_n (rst_n),
`endif
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Shift
  // ==========================================================================

  // sent[c][t] is driven before edge t and seen[c][t] is sampled just before it,
  // so a chain of L flops gives seen[c][t + L] = sent[c][t], inverted when L is odd.
  logic sent [CHAINS][];
  logic seen [CHAINS][];

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end
    void'($urandom(CHAINS * 7919 + longest));

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][t] = 1'($urandom());
        scan_in[chain] = sent[chain][t];
      end
      #(PERIOD_NS / 2.0 - 0.1);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][t] = scan_out[chain];
    end

    judge();
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  function automatic bit carries(int chain, int delay, logic inversion);
    for (int t = delay; t < delay + PATTERN && t < cycles; t++)
      if (seen[chain][t] !== (sent[chain][t - delay] ^ inversion))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic judge();
    int faults;
    faults = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   planned;
      logic inversion;
      int   found;
      logic found_inversion;
      int   bad;

      planned   = length[chain];
      inversion = planned[0];
      bad       = 0;
      for (int t = planned; t < cycles; t++)
        if (seen[chain][t] !== (sent[chain][t - planned] ^ inversion))
          bad++;

      if (bad == 0) begin
        $display("chain %0d: %0d flops, %0d bits out intact%s", chain, planned, cycles - planned,
                 inversion ? ", inverted" : "");
        continue;
      end

      // Locate the delay the chain really has, for the report
      found = -1;
      for (int delay = 0; delay + PATTERN <= cycles && found < 0; delay++)
        for (int polarity = 0; polarity < 2 && found < 0; polarity++)
          if (carries(chain, delay, 1'(polarity))) begin
            found           = delay;
            found_inversion = 1'(polarity);
          end

      faults++;
      if (found < 0)
        $error("chain %0d: %0d of %0d bits wrong, and no delay carries the pattern", chain, bad,
               cycles - planned);
      else
        $error("chain %0d: %0d of %0d bits wrong; the pattern arrives after %0d cycles%s, planned %0d%s",
               chain, bad, cycles - planned, found, found_inversion ? " inverted" : "", planned,
               inversion ? " inverted" : "");
    end

    if (faults == 0)
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("SCAN FAIL: %0d of %0d chains", faults, CHAINS);
    $finish;
  endtask

  initial begin
    #(PERIOD_NS * 1.0e6);
    $error("watchdog: the shift did not end");
    $finish;
  end

endmodule
