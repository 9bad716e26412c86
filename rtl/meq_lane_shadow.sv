// ----------------------------------------------------------------------------
// meq_lane_shadow.sv    Shadow taps and tap readback
// ----------------------------------------------------------------------------

module meq_lane_shadow
  import meq_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          load_valid,
  input  logic [4:0]                    load_index,
  input  logic [TAP_BITS-1:0]           load_data,
  input  logic [4:0]                    readback_index,
  input  logic [TAPS-1:0][TAP_BITS-1:0] taps,
  output logic [TAPS-1:0][TAP_BITS-1:0] shadow,
  output logic [TAP_BITS-1:0]           rb_data
);

  logic [31:0][TAP_BITS-1:0] readback_table;

  // ==========================================================================
  // Shadow taps
  // ==========================================================================

  for (genvar i = 0; i < TAPS; i++) begin : g_shadow
    logic                shadow_clk;
    logic                shadow_load;
    logic [TAP_BITS-1:0] shadow_tap;

    assign shadow_load = load_valid & (load_index == 5'(i));

    meq_clock_gate u_shadow_gate (
      .clk       (clk),
      .enable    (shadow_load),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (reset) begin
        shadow_tap <= '0;
      end
      else begin
        shadow_tap <= load_data;
      end
    end

    assign shadow[i] = shadow_tap;
  end

  // ==========================================================================
  // Readback
  // ==========================================================================

  // Indices from 4N to 31 read zero
  for (genvar i = 0; i < 32; i++) begin : g_table
    if (i < TAPS) begin : g_tap
      assign readback_table[i] = taps[i];
    end
    else begin : g_empty
      assign readback_table[i] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rb_data <= '0;
    end
    else begin
      rb_data <= readback_table[readback_index];
    end
  end

endmodule
