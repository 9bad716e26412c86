// ----------------------------------------------------------------------------
// fakeram7_256x32.v    Simulation model of the 32-bit single-port memory
// ----------------------------------------------------------------------------

// A read returns the word as it stood before the edge; a write replaces it.
// With the memory disabled the output is unknown, as in the kit's own model.
module fakeram7_256x32 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;

  reg [31:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
