// =============================================================================
// acf_pkg.sv : shared sizes, formats and register map
// =============================================================================

package acf_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int MAX_CHANNELS     = 24;
  localparam int CHANNEL_BITS     = 5;
  localparam int RX_STREAMS       = 64;
  localparam int TX_STREAMS       = 32;
  localparam int SLOTS            = 128;
  localparam int SLOT_BITS        = 7;
  localparam int ROWS_PER_SLOT    = 8;
  localparam int FRAME_MAX_BYTES  = 128;
  localparam int HEADER_BYTES     = 24;
  localparam int ACF_MAX_BYTES    = FRAME_MAX_BYTES - HEADER_BYTES;
  localparam int PADDED_MAX_BYTES = 46;    // shortest Ethernet payload without a VLAN tag
  localparam int KEY_BITS         = 24;
  localparam int TAG_BITS         = 12;
  localparam int TAG_MAX_SHARE    = 8;
  localparam int EGRESS_DEPTH     = 16;

  // ---------------------------------------------------------------------------
  // Time limits in nanoseconds
  // ---------------------------------------------------------------------------
  localparam logic [31:0] WINDOW_NS    = 32'd4190208;   // 2^22 - 2^12
  localparam logic [31:0] TIME_STEP_NS = 32'd1024;

  // ---------------------------------------------------------------------------
  // TSCF header
  // ---------------------------------------------------------------------------
  localparam logic [7:0] SUBTYPE_TSCF = 8'h05;

  // ---------------------------------------------------------------------------
  // ACF message types
  // ---------------------------------------------------------------------------
  localparam logic [6:0] ACF_FLEXRAY = 7'd0;
  localparam logic [6:0] ACF_CAN     = 7'd1;
  localparam logic [6:0] ACF_LIN     = 7'd3;

  // ---------------------------------------------------------------------------
  // Register map, byte addresses on AHB
  // ---------------------------------------------------------------------------
  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_STATUS         = 16'h0004;
  localparam logic [15:0] REG_HEAP_MAX_OP    = 16'h0008;
  localparam logic [15:0] REG_TX_STALL_LIMIT = 16'h000C;
  localparam logic [15:0] REG_COUNTERS       = 16'h0040;
  localparam logic [15:0] REG_CHANNEL_DROPS  = 16'h0100;
  localparam logic [15:0] REG_RX_STREAMS     = 16'h1000;
  localparam logic [15:0] REG_TX_STREAMS     = 16'h2000;
  localparam logic [15:0] REG_CHANNEL_MAP    = 16'h3000;

  localparam logic [31:0] ID_VALUE           = 32'h1722_0A01;

  // ---------------------------------------------------------------------------
  // Counter indices, at REG_COUNTERS + 4 * index
  // ---------------------------------------------------------------------------
  localparam int CNT_RX0_ACCEPTED     = 0;
  localparam int CNT_RX1_ACCEPTED     = 1;
  localparam int CNT_RX_HEADER_ERROR  = 2;
  localparam int CNT_RX_LENGTH_ERROR  = 3;
  localparam int CNT_RX_UNKNOWN_ID    = 4;
  localparam int CNT_RX_WINDOW_ERROR  = 5;
  localparam int CNT_RX_NO_SLOT       = 6;
  localparam int CNT_RX_CUT           = 7;
  localparam int CNT_RELEASED         = 8;
  localparam int CNT_OVERDUE          = 9;
  localparam int CNT_TIME_STEPS       = 10;
  localparam int CNT_STEP_DISCARDS    = 11;
  localparam int CNT_RX_BAD_MESSAGE   = 12;
  localparam int CNT_TX_ACCEPTED      = 13;
  localparam int CNT_TX_DROPPED       = 14;
  localparam int CNT_TX0_FRAMES       = 15;
  localparam int CNT_TX1_FRAMES       = 16;
  localparam int CNT_TX_STALL_DISCARD = 17;
  localparam int CNT_TX_FLUSHED       = 18;
  localparam int CNT_TX_TIMEOUTS      = 19;
  localparam int COUNTERS             = 20;

  // ---------------------------------------------------------------------------
  // Stream ID hash tag
  // ---------------------------------------------------------------------------
  function automatic logic [TAG_BITS-1:0] id_tag(input logic [63:0] id);
    id_tag = id[11:0] ^ id[23:12] ^ id[35:24] ^ id[47:36] ^ id[59:48] ^ {8'd0, id[63:60]};
  endfunction

endpackage
