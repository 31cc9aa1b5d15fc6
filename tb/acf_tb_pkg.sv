// =============================================================================
// acf_tb_pkg.sv : bench sizes, item types and shared helpers
// =============================================================================

// Every bench error is counted as well as reported, because a run with a
// raised error limit goes on past it and must still end in BENCH FAIL.
`define BENCH_ERROR(message) begin acf_tb_pkg::error_count++; $error message; end

package acf_tb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int NUM_CHANNELS   = 8;
  localparam int TX_STREAMS     = 32;
  localparam int INGRESS_WORDS  = 32;
  localparam int MAX_CREDIT     = 63;
  localparam int LATENCY_LIMIT  = 8;

  // Outputs are judged only once the power-on reset has acted, because they
  // hold random start values until then in runs with a random start.
  bit judging = 0;

  int error_count = 0;

  // ---------------------------------------------------------------------------
  // Item flags from the case files
  // ---------------------------------------------------------------------------
  localparam int OUT_LATENCY    = 1;
  localparam int OPTIONAL       = 2;
  localparam int TIMEOUT_CLOSE  = 1;

  // ---------------------------------------------------------------------------
  // Expected hub message on msg_out
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [4:0]         channel;
    logic [31:0]        tag;
    logic [7:0]         flags;
    logic [7:0]         group;
    logic [7:0]         nwords;
    logic [7:0]         keep_last;
    logic [11:0][63:0]  words;
  } out_message_t;

  // ---------------------------------------------------------------------------
  // Expected transmit frame, exact boundaries
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [7:0]         seq;
    logic               port;
    logic [31:0]        transit;
    logic [31:0]        timeout;
    logic [7:0]         flags;
    logic [7:0]         nbytes;
    logic [7:0]         nmsg;
    logic [11:0][31:0]  msg_index;
    logic [11:0][7:0]   offsets;
    logic [15:0][63:0]  words;
  } frame_item_t;

  // ---------------------------------------------------------------------------
  // Expected ACF message of a stream checked message by message
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic               optional;
    logic               port;
    logic [31:0]        transit;
    logic [31:0]        msg_index;
    logic [7:0]         nbytes;
    logic [12:0][63:0]  words;
  } acf_item_t;

  // ---------------------------------------------------------------------------
  // AHB requests and responses. Kinds are 0 read, 1 write, 2 BUSY, 3 IDLE
  // and 4 write with hsel low.
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [2:0]  kind;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [7:0]  idle_after;
  } ahb_request_t;

  typedef struct packed {
    logic        error;
    logic        cut;
    logic [31:0] rdata;
    logic [15:0] waits;
  } ahb_response_t;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] next_random(ref logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic int keep_bytes(input logic [7:0] keep);
    int count = 0;
    for (int lane = 0; lane < 8; lane++) begin
      count += int'(keep[lane]);
    end
    return count;
  endfunction

  function automatic logic [63:0] lane_mask(input logic [7:0] keep);
    logic [63:0] mask = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (keep[lane]) begin
        mask[8*lane +: 8] = 8'hFF;
      end
    end
    return mask;
  endfunction

  // Words of a hub message for its descriptor: 1 + ceil(P/8), or 0 for a
  // type the bridge never sends.
  function automatic int message_words(input logic [63:0] descriptor);
    int kind = int'(descriptor[7:1]);
    int length = int'({descriptor[0], descriptor[15:8]});
    int pad = int'(descriptor[23:22]);
    int header;
    int payload;
    case (kind)
      0, 1:    header = 16;
      3:       header = 12;
      default: return 0;
    endcase
    payload = 4 * length - header - pad;
    if (payload < 0) begin
      return 0;
    end
    return 1 + (payload + 7) / 8;
  endfunction

  function automatic logic [7:0] frame_byte(input logic [15:0][63:0] words, input int index);
    return words[index / 8][8 * (index % 8) +: 8];
  endfunction

endpackage
