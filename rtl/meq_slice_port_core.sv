// ----------------------------------------------------------------------------
// meq_slice_port_core.sv    Register port accesses on the core side
// ----------------------------------------------------------------------------

module meq_slice_port_core
  import meq_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_reset,
  input  logic                       handshake_reset,
  input  logic                       scan_en,

  // Crossing from the rp_clk side
  input  logic                       request_level,
  input  logic                       request_write,
  input  logic [9:0]                 request_address,
  input  logic [31:0]                request_data,
  output logic                       acknowledge_level,
  output logic [31:0]                result,

  // Control and status registers
  output logic                       csr_write,
  output logic [7:0]                 csr_address,
  output logic [31:0]                csr_write_data,
  input  logic [31:0]                csr_read_data,

  // Sequence memory
  output logic                       sq_req,
  output logic                       sq_write,
  output logic [7:0]                 sq_addr,
  output logic [31:0]                sq_wdata,
  input  logic                       sq_ack,
  input  logic [31:0]                sq_rdata,

  // Tap readback
  output logic [4:0]                 rb_index,
  input  logic [RAILS*TAP_BITS-1:0]  rb_data
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    CSR_READ,
    SEQ_WAIT,
    TAP_WAIT,
    TAP_READ,
    RELEASE
  } state_t;

  state_t              state;
  logic                request_sync;
  logic                take;
  logic                access_clk;
  logic                access_write;
  logic [9:0]          access_address;
  logic [31:0]         access_data;
  logic                window_csr;
  logic                window_sequence;
  logic                window_tap;
  logic                csr_read;
  logic                tap_read;
  logic                issue;
  logic                sequence_ack;
  logic                sequence_busy;
  logic [TAP_BITS-1:0] lane_tap;
  logic                result_load;
  logic [31:0]         result_next;
  logic                result_clk;

  // Request from the rp_clk side
  meq_sync u_sync_request (
    .clk (clk),
    .d   (request_level),
    .q   (request_sync)
  );

  // Access word
  // The word is taken once, qualified by the synchronized request, and held
  // until the next request. A sequence access left waiting by a register
  // port reset still runs from it, so the word is cleared by the core reset
  // alone and no request is taken while that access is outstanding.
  assign take = (state == IDLE) & request_sync & ~sequence_busy & ~handshake_reset;

  meq_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (take),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (core_reset) begin
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
    end
    else begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_data;
    end
  end

  // Address windows
  assign window_csr      = access_address[9:8] == 2'b00;
  assign window_sequence = access_address[9:8] == 2'b01;
  assign window_tap      = access_address[9:7] == 3'b100;
  assign csr_read        = window_csr & ~access_write;
  assign tap_read        = window_tap & ~access_write;

  // Register access
  assign csr_write      = (state == DECODE) & window_csr & access_write;
  assign csr_address    = access_address[7:0];
  assign csr_write_data = access_data;

  // Sequence memory access
  assign issue    = (state == DECODE) & window_sequence;
  assign sq_write = access_write;
  assign sq_addr  = access_address[7:0];
  assign sq_wdata = access_data;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sq_req        <= 1'b0;
      sequence_ack  <= 1'b0;
      sequence_busy <= 1'b0;
    end
    else begin
      sq_req       <= issue;
      sequence_ack <= sq_ack;
      if (issue) begin
        sequence_busy <= 1'b1;
      end
      else if (sequence_ack) begin
        sequence_busy <= 1'b0;
      end
    end
  end

  // Tap readback
  assign rb_index = access_address[4:0];
  assign lane_tap = rb_data[TAP_BITS*access_address[6:5] +: TAP_BITS];

  // Access sequence
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      state             <= RELEASE;
      acknowledge_level <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (window_sequence) begin
            state <= SEQ_WAIT;
          end
          else if (csr_read) begin
            state <= CSR_READ;
          end
          else if (tap_read) begin
            state <= TAP_WAIT;
          end
          else begin
            state             <= RELEASE;
            acknowledge_level <= 1'b1;
          end
        end
        CSR_READ: begin
          state             <= RELEASE;
          acknowledge_level <= 1'b1;
        end
        SEQ_WAIT: begin
          if (sequence_ack) begin
            state             <= RELEASE;
            acknowledge_level <= 1'b1;
          end
        end
        TAP_WAIT: begin
          state <= TAP_READ;
        end
        TAP_READ: begin
          state             <= RELEASE;
          acknowledge_level <= 1'b1;
        end
        default: begin
          if (~request_sync) begin
            state             <= IDLE;
            acknowledge_level <= 1'b0;
          end
        end
      endcase
    end
  end

  // Result
  always_comb begin
    case (state)
      CSR_READ: result_next = csr_read_data;
      SEQ_WAIT: result_next = access_write ? '0 : sq_rdata;
      TAP_READ: result_next = 32'(signed'(lane_tap));
      default:  result_next = '0;
    endcase
  end

  assign result_load = ~handshake_reset
                     & (((state == DECODE) & ~window_sequence & ~csr_read & ~tap_read)
                      | (state == CSR_READ)
                      | ((state == SEQ_WAIT) & sequence_ack)
                      | (state == TAP_READ));

  meq_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_load),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= result_next;
  end

endmodule
