// ----------------------------------------------------------------------------
// meq_pkg.sv    Sizing parameter and derived widths
// ----------------------------------------------------------------------------

package meq_pkg;

  // Sizing
  localparam int N_TAPS      = 8;
  localparam int TAPS        = 4 * N_TAPS;
  localparam int HISTORY     = N_TAPS - 1;

  // Beat formats
  localparam int RAILS       = 4;
  localparam int SAMPLES     = 8;
  localparam int SYMBOLS     = 4;
  localparam int SAMPLE_BITS = 6;
  localparam int SYMBOL_BITS = 8;
  localparam int BEAT_BITS   = RAILS * SAMPLES * SAMPLE_BITS;

  // Lane arithmetic
  localparam int TAP_BITS    = 10;
  localparam int PROD_BITS   = 16;
  localparam int SUM_BITS    = 21;
  localparam int ERROR_BITS  = 10;
  localparam int ACC_BITS    = 18;

  // Correlator arithmetic
  localparam int CORR_BITS   = 18;

  // Reset value of lag_offset, the legal value nearest zero
  localparam int LAG_RESET   = (N_TAPS - 1) % 2;

endpackage
