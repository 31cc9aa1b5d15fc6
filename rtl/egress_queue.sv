// =============================================================================
// egress_queue.sv : flip-flop FIFO of hub words for one channel
// =============================================================================

module egress_queue
  import acf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        push,
  input  logic [63:0] push_data,
  input  logic [7:0]  push_keep,
  input  logic        push_first,
  input  logic        push_last,

  input  logic        pop,
  output logic [4:0]  level,
  output logic        head_valid,
  output logic        head_first,
  output logic [3:0]  head_words,
  output logic [63:0] head_data,
  output logic [7:0]  head_keep,
  output logic        head_last
);

  localparam int WORD_BITS = 64 + 8 + 2;

  // ---------------------------------------------------------------------------
  // Pointers, one-hot
  // ---------------------------------------------------------------------------
  logic [EGRESS_DEPTH-1:0] write_at;
  logic [EGRESS_DEPTH-1:0] read_at;
  logic [EGRESS_DEPTH-1:0] read_next;
  logic [4:0]              fill;

  assign read_next = {read_at[EGRESS_DEPTH-2:0], read_at[EGRESS_DEPTH-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_at <= EGRESS_DEPTH'(1);
      read_at  <= EGRESS_DEPTH'(1);
      fill     <= 5'd0;
    end else begin
      if (push) begin
        write_at <= {write_at[EGRESS_DEPTH-2:0], write_at[EGRESS_DEPTH-1]};
      end
      if (pop) begin
        read_at <= read_next;
      end
      fill <= fill + {4'd0, push} - {4'd0, pop};
    end
  end

  // ---------------------------------------------------------------------------
  // Storage, one clock gate per entry
  // ---------------------------------------------------------------------------
  logic [WORD_BITS-1:0] entry [EGRESS_DEPTH];
  logic [4:0]           entry_tag [EGRESS_DEPTH];
  logic [WORD_BITS-1:0] incoming;

  assign incoming = {push_last, push_first, push_keep, push_data};

  for (genvar e = 0; e < EGRESS_DEPTH; e++) begin : g_entry
    logic                 entry_clk;
    logic [WORD_BITS-1:0] word;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_at[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= incoming;
    end

    assign entry[e]     = word;
    assign entry_tag[e] = {word[72], word[67:64]};
  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------
  logic [WORD_BITS-1:0] head;
  logic [4:0]           head_next_tag;

  always_comb begin
    head          = '0;
    head_next_tag = '0;
    for (int e = 0; e < EGRESS_DEPTH; e++) begin
      head          = head | (read_at[e] ? entry[e] : '0);
      head_next_tag = head_next_tag | (read_next[e] ? entry_tag[e] : 5'd0);
    end
  end

  assign head_data = head[63:0];
  assign head_keep = head[71:64];
  assign head_last = head[73];

  // ---------------------------------------------------------------------------
  // Head tag for the arbiter, registered
  // ---------------------------------------------------------------------------
  // First flag and word count of the head word are kept in flops, so that
  // the arbiter grant does not start behind the read mux. After a pop the
  // next entry is taken, or the word being pushed when that one is empty.
  logic [4:0] tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tag        <= 5'd0;
    end else begin
      head_valid <= push || (fill != 5'd0 && !(fill == 5'd1 && pop));
      if (pop && fill > 5'd1) begin
        tag <= head_next_tag;
      end else if (push && (fill == 5'd0 || (pop && fill == 5'd1))) begin
        tag <= {push_first, push_keep[3:0]};
      end
    end
  end

  assign head_first = tag[4];
  assign head_words = tag[3:0];
  assign level      = fill;

endmodule
