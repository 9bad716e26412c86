// ----------------------------------------------------------------------------
// meq_slice_frame.sv    Frame tracking, pilot PRBS and pilot strobes
// ----------------------------------------------------------------------------

module meq_slice_frame (
  input  logic       clk,
  input  logic       reset,

  input  logic       beat_valid,
  input  logic       beat_frame,
  input  logic       delay_beat,

  output logic       pil_strobe,
  output logic [3:0] pil_bits,
  output logic       beat_mark,
  output logic       frame_event
);

  localparam int PAYLOAD_BIT = 8;

  logic                 in_frame;
  logic [PAYLOAD_BIT:0] next_index;
  logic [PAYLOAD_BIT:0] index_step;
  logic [PAYLOAD_BIT:0] index_update;
  logic                 strobe_next;
  logic                 strobe_update;
  logic [14:0]          prbs_state;
  logic [14:0]          prbs_seed;
  logic [14:0]          prbs_step;
  logic [3:0]           bits_step;

  // Beat index
  // next_index is the index that the next valid beat takes unless it is a
  // marker. Its top bit is sticky, so it counts the beats past the training
  // block while the low bits keep the pilot phase in a frame of any length.
  assign index_step[PAYLOAD_BIT-1:0] = next_index[PAYLOAD_BIT-1:0] + 1'b1;
  assign index_step[PAYLOAD_BIT]     = next_index[PAYLOAD_BIT] | (&next_index[PAYLOAD_BIT-1:0]);
  assign index_update                = beat_frame ? (PAYLOAD_BIT+1)'(1) : index_step;

  // Strobe of the following beat
  assign strobe_update = (in_frame | beat_frame)
                       & index_update[PAYLOAD_BIT]
                       & (index_update[2:0] == {2'b00, delay_beat});

  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame    <= 1'b0;
      next_index  <= '0;
      strobe_next <= 1'b0;
    end
    else if (beat_valid) begin
      in_frame    <= in_frame | beat_frame;
      next_index  <= index_update;
      strobe_next <= strobe_update;
    end
  end

  // Pilot strobe and output marker
  assign pil_strobe = beat_valid & ~beat_frame & strobe_next;

  assign beat_mark = beat_valid
                   & (beat_frame ? ~delay_beat
                                 : in_frame & delay_beat & (next_index == (PAYLOAD_BIT+1)'(1)));

  // Pilot PRBS
  // Four bits are taken per pilot, bit c for lane c. A marker restarts the
  // generator from all ones and loads the first pilot's bits at once.
  always_comb begin
    prbs_seed = beat_frame ? '1 : prbs_state;
    prbs_step = prbs_seed;
    for (int c = 0; c < 4; c++) begin
      bits_step[c] = prbs_step[14] ^ prbs_step[13];
      prbs_step    = {prbs_step[13:0], bits_step[c]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prbs_state <= '1;
      pil_bits   <= '0;
    end
    else if (beat_frame | pil_strobe) begin
      prbs_state <= prbs_step;
      pil_bits   <= bits_step;
    end
  end

  // Marker event for FRAMES
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_event <= 1'b0;
    end
    else begin
      frame_event <= beat_frame;
    end
  end

endmodule
