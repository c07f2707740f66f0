// =============================================================================
// etdc_pkg.sv    Shared constants and field positions
// =============================================================================

package etdc_pkg;

  // ---------------------------------------------------------------------------
  // Partition data path
  // ---------------------------------------------------------------------------

  localparam int EDGE_SLOTS_DEFAULT = 4;

  // ---------------------------------------------------------------------------
  // Event and record words
  // ---------------------------------------------------------------------------

  localparam int EVENT_BITS          = 24;
  localparam int WORD_BITS           = 2 * EVENT_BITS;
  localparam int COUNT_BITS          = 16;
  localparam int FRAME_BITS          = 5;
  localparam int CLOSED_BITS         = 8;
  localparam int FULL_RECORD_FRAMES  = 254;
  localparam int RECORD_OVERFLOW_LSB = 0;
  localparam int RECORD_DROP_LSB     = 16;
  localparam int RECORD_FRAME_LSB    = 32;
  localparam int RECORD_CLOSED_LSB   = 40;

  // ---------------------------------------------------------------------------
  // Event queue and event port
  // ---------------------------------------------------------------------------

  localparam int QUEUE_BANKS     = 4;
  localparam int QUEUE_ADDR_BITS = 8;
  localparam int QUEUE_POSITIONS = 2 * QUEUE_BANKS * (1 << QUEUE_ADDR_BITS);
  localparam int MARK_DEPTH      = 32;
  localparam int MARK_BITS       = $clog2(MARK_DEPTH);
  localparam int RX_DEPTH        = 8;

  // ---------------------------------------------------------------------------
  // Partition ring slice
  // ---------------------------------------------------------------------------

  localparam int PART_RING_BITS   = 96;
  localparam int PART_CONFIG_BITS = 48;
  localparam int SPLIT_LSB        = 0;
  localparam int ENABLE_LSB       = 40;

  localparam logic [PART_RING_BITS-1:0] PART_CONFIG_RESET = {48'h0, 8'hFF, 40'h0};

endpackage
