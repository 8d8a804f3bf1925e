// ----------------------------------------------------------------------------
// burst_rx_pkg.sv : sizes and constants of the receiver slice
// ----------------------------------------------------------------------------

package burst_rx_pkg;

  // Lane count, one of 4, 6 or 8
  localparam int LANES = 4;

  // Spectrogram
  localparam int BINS            = 512;
  localparam int BEATS_PER_FRAME = 128;
  localparam int BANKS           = 8;
  localparam int WINDOW          = 32;
  localparam int FRAME_BITS      = 16;

  // Search
  localparam int HYPOTHESES  = 192;
  localparam int DRIFTS      = 48;
  localparam int START_BINS  = 4;
  localparam int ACC_BITS    = 20;
  localparam int PROD_BITS   = 15;
  localparam int MAG_BITS    = 20;

  // Bursts and messages
  localparam int BURSTS      = 64;
  localparam int QUEUE_DEPTH = 16;

  // Preamble and sync word, symbol 0 first in bit 0
  localparam logic [31:0] PREAMBLE = 32'hB2D5_AAAA;

endpackage
