// =============================================================================
// etc_pkg.sv: shared sizes of the encoder
// =============================================================================

package etc_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int LANES       = 2;
  localparam int TILES       = 8;
  localparam int PIXEL_BITS  = 24;
  localparam int FEED_BITS   = 16 * PIXEL_BITS;
  localparam int ADDR_BITS   = 24;
  localparam int WORD_BITS   = 64;

endpackage
