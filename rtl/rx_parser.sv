// =============================================================================
// rx_parser.sv : TSCF frame checks, stream lookup and sequence state
// =============================================================================

module rx_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] now,

  // Elastic buffers
  input  logic [1:0]  in_valid,
  input  logic [1:0]  in_cut,
  input  logic [72:0] in_word0,
  input  logic [72:0] in_word1,
  output logic [1:0]  in_ready,

  // Frame writer
  output logic        store_valid,
  output logic        store_port,
  output logic [6:0]  store_slot,
  output logic [3:0]  store_index,
  output logic [63:0] store_data,
  output logic        store_last,
  input  logic [1:0]  row_pending,
  output logic        alloc_take,
  input  logic        alloc_any,
  input  logic [6:0]  alloc_slot,
  output logic [6:0]  finish_slot,
  input  logic        finish_slot_busy,
  output logic        discard_valid,
  output logic        commit_valid,
  output logic [23:0] commit_key,
  input  logic        commit_room,

  // Tag array
  output logic        tag_compare,
  output logic [11:0] tag_value,
  input  logic [63:0] tag_candidates,
  output logic        tag_set,
  output logic        tag_clear,
  output logic [5:0]  tag_index,
  output logic [11:0] tag_update,
  input  logic [63:0] tag_enables,

  // Configuration bus
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:2] cfg_offset,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata,

  // Counter events
  output logic [7:0]  rx_events
);

  import acf_pkg::*;

  function automatic logic [31:0] swap32(input logic [31:0] value);
    swap32 = {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  function automatic logic [3:0] count8(input logic [7:0] value);
    count8 = 4'd0;
    for (int i = 0; i < 8; i++) begin
      count8 = count8 + 4'(value[i]);
    end
  endfunction

  function automatic logic [2:0] lowest8(input logic [7:0] value);
    lowest8 = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (value[i]) begin
        lowest8 = 3'(i);
      end
    end
  endfunction

  function automatic logic [5:0] lowest64(input logic [63:0] value);
    logic [7:0] any;
    logic [2:0] low [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      any[g] = |value[8*g +: 8];
      low[g] = lowest8(value[8*g +: 8]);
    end
    group    = lowest8(any);
    lowest64 = {group, low[group]};
  endfunction

  function automatic logic several64(input logic [63:0] value);
    logic [7:0] any;
    logic [7:0] pair;
    for (int g = 0; g < 8; g++) begin
      any[g]  = |value[8*g +: 8];
      pair[g] = |(value[8*g +: 8] & (value[8*g +: 8] - 8'd1));
    end
    several64 = (|pair) || (|(any & (any - 8'd1)));
  endfunction

  // ===========================================================================
  // Port contexts
  // ===========================================================================

  // Per-port fields are packed arrays, so that every synthesis read keeps
  // them as registers under their own names.
  logic [1:0][4:0]  ctx_index;
  logic [1:0]       ctx_done;
  logic [1:0]       ctx_cut;
  logic [1:0]       ctx_header_ok;
  logic [1:0]       ctx_keep_ok;
  logic [1:0][7:0]  ctx_seq;
  logic [1:0][63:0] ctx_id;
  logic [1:0][23:0] ctx_key;
  logic [1:0][16:0] ctx_length;
  logic [1:0][7:0]  ctx_bytes;
  logic [1:0]       ctx_short;
  logic [1:0][6:0]  ctx_slot;
  logic [1:0]       ctx_has_slot;
  logic [1:0]       ctx_found;
  logic [1:0][5:0]  ctx_stream;
  logic [1:0]       ctx_window_ok;
  logic [1:0]       lookup_wait;
  logic [1:0]       lookup_busy;
  logic [1:0]       window_wait;

  // ===========================================================================
  // Word stage
  // ===========================================================================

  logic [1:0]  eligible;
  logic        pick_valid;
  logic        pick_port;
  logic        last_pick;
  logic [72:0] pick_word;
  logic        word_take;
  logic        cut_take;
  logic [63:0] word_data;
  logic [7:0]  word_keep;
  logic        word_last;
  logic [4:0]  word_index;
  logic        word_start;
  logic        header_good;
  logic [31:0] word_time;

  // A port waits while its last frame is not handed on, and before an even
  // word while its previous row still waits for a bank.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      eligible[p] = in_valid[p] && !ctx_done[p] && !(row_pending[p] && !1'(ctx_index[p]));
    end
  end

  assign pick_valid  = |eligible;
  assign pick_port   = (eligible == 2'b11) ? !last_pick : eligible[1];
  assign in_ready    = pick_valid ? (pick_port ? 2'b10 : 2'b01) : 2'b00;
  assign pick_word   = pick_port ? in_word1 : in_word0;
  assign word_take   = pick_valid && !in_cut[pick_port];
  assign cut_take    = pick_valid && in_cut[pick_port];

  assign word_data   = pick_word[63:0];
  assign word_keep   = pick_word[71:64];
  assign word_last   = pick_word[72];
  assign word_index  = ctx_index[pick_port];
  assign word_start  = (word_index == 5'd0);
  assign word_time   = swap32(word_data[63:32]);
  assign header_good = (word_data[7:0] == SUBTYPE_TSCF) && word_data[15] && (word_data[14:12] == 3'd0) && word_data[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pick <= 1'b0;
    end else if (pick_valid) begin
      last_pick <= pick_port;
    end
  end

  // Word to the frame writer
  assign store_valid = word_take && (word_start ? alloc_any : ctx_has_slot[pick_port]) && !word_index[4];
  assign store_port  = pick_port;
  assign store_slot  = word_start ? alloc_slot : ctx_slot[pick_port];
  assign store_index = word_index[3:0];
  assign store_data  = word_data;
  assign store_last  = word_last;
  assign alloc_take  = word_take && word_start && alloc_any;

  // ===========================================================================
  // Admission window
  // ===========================================================================

  logic        win_valid;
  logic        win_port;
  logic [31:0] win_time;
  logic [31:0] win_now;
  logic [31:0] win_diff;
  logic        win_inside;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= word_take && (word_index == 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    win_port <= pick_port;
    win_time <= word_time;
    win_now  <= now;
  end

  assign win_diff   = win_time - win_now;

  assign win_inside = win_diff[31] ? (~win_diff < WINDOW_NS) : (win_diff <= WINDOW_NS);

  // ===========================================================================
  // Stream lookup
  // ===========================================================================

  // Tag compare
  logic        tout_valid;
  logic        tout_port;
  logic        last_lookup;
  logic        t_go;
  logic        t_port;
  logic        c_take;
  logic        cfg_compare_go;
  logic        cfg_lookup_hold;
  logic [11:0] cfg_tag;

  // No lookup starts while a configuration step waits for the ID memory or
  // the tag compare, because back-to-back lookups could hold it off without
  // bound. A compare may start in the cycle of an ID write, since the written
  // entry is disabled and cannot become a candidate.
  assign t_go        = (!tout_valid || c_take) && (|lookup_wait) && !cfg_lookup_hold;
  assign t_port      = (lookup_wait == 2'b11) ? !last_lookup : lookup_wait[1];
  assign tag_compare = t_go || cfg_compare_go;
  assign tag_value   = t_go ? id_tag(ctx_id[t_port]) : cfg_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tout_valid  <= 1'b0;
      last_lookup <= 1'b0;
    end else if (t_go) begin
      tout_valid  <= 1'b1;
      last_lookup <= t_port;
    end else if (c_take) begin
      tout_valid  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (t_go) begin
      tout_port <= t_port;
    end
  end

  // Candidate issue, lowest index first
  logic        c_active;
  logic [63:0] c_map;
  logic        c_port;
  logic [63:0] src_map;
  logic        src_port;
  logic        src_live;
  logic [5:0]  src_index;
  logic [63:0] src_rest;
  logic        src_more;
  logic        issue;
  logic        no_candidate;

  assign c_take       = !c_active && tout_valid;
  assign src_map      = c_active ? c_map : tag_candidates;
  assign src_port     = c_active ? c_port : tout_port;
  assign src_live     = lookup_busy[src_port];
  assign src_index    = lowest64(src_map);
  assign src_rest     = src_map & ~(64'd1 << src_index);
  assign src_more     = several64(src_map);
  assign issue        = (c_active || tout_valid) && src_live && (src_map != 64'd0);
  assign no_candidate = c_take && (tag_candidates == 64'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_active <= 1'b0;
    end else begin
      c_active <= issue && src_more;
    end
  end

  always_ff @(posedge clk) begin
    c_map  <= src_rest;
    c_port <= src_port;
  end

  // Confirmation reads
  logic        rd_valid;
  logic [5:0]  rd_index;
  logic        rd_port;
  logic        rd_last;
  logic        m_valid;
  logic [5:0]  m_index;
  logic        m_port;
  logic        m_last;
  logic        m_match;
  logic [63:0] id_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      m_valid  <= 1'b0;
    end else begin
      rd_valid <= issue;
      m_valid  <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_index <= src_index;
    rd_last  <= !src_more;
    m_index  <= rd_index;
    m_port   <= rd_port;
    m_last   <= rd_last;
  end

  // The read's port is the port of the issue stage, one register for both
  assign rd_port = c_port;

  assign m_match = (id_rdata == ctx_id[m_port]);

  // ===========================================================================
  // Hand-off to the finish stage
  // ===========================================================================

  localparam logic [2:0] F_IDLE   = 3'd0;
  localparam logic [2:0] F_READ   = 3'd1;
  localparam logic [2:0] F_MODIFY = 3'd2;
  localparam logic [2:0] F_WRITE  = 3'd3;
  localparam logic [2:0] F_COMMIT = 3'd4;

  // Kept in its written encoding, as the flow synthesizes it without

  // state machine recoding

  (* fsm_encoding = "none" *)

  logic [2:0]  f_state;
  logic [1:0]  hand_ready;
  logic [1:0]  length_exact;
  logic [1:0]  length_padded;
  logic [1:0]  length_ok;
  logic        hand_go;
  logic        hand_port;
  logic        last_hand;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      hand_ready[p]    = ctx_done[p] && !lookup_busy[p] && !window_wait[p];
      length_exact[p]  = {9'd0, ctx_bytes[p]} == ctx_length[p];
      length_padded[p] = ctx_short[p] && (ctx_length[p] >> 6 == 17'd0) && (6'(ctx_length[p]) < 6'(ctx_bytes[p]));
      length_ok[p]     = (ctx_index[p] >= 5'd3) && (ctx_index[p] <= 5'd16) && ctx_keep_ok[p]
                         && (length_exact[p] || length_padded[p]);
    end
  end

  assign hand_go   = (f_state == F_IDLE) && (|hand_ready);
  assign hand_port = (hand_ready == 2'b11) ? !last_hand : hand_ready[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_hand <= 1'b0;
    end else if (hand_go) begin
      last_hand <= hand_port;
    end
  end

  // ===========================================================================
  // Context registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        ctx_index[p] <= 5'd0;
      end
      ctx_done    <= '0;
      lookup_wait <= '0;
      lookup_busy <= '0;
      window_wait <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin

        // Data word
        if (word_take && (pick_port == 1'(p))) begin
          if (word_index != 5'd17) begin
            ctx_index[p] <= word_index + 5'd1;
          end
          if (word_index == 5'd1) begin
            lookup_wait[p] <= ctx_header_ok[p];
            lookup_busy[p] <= ctx_header_ok[p];
            window_wait[p] <= 1'b1;
          end
          if (word_last) begin
            ctx_done[p] <= 1'b1;
          end
        end

        // Cut marker
        if (cut_take && (pick_port == 1'(p)) && (ctx_index[p] != 5'd0)) begin
          ctx_done[p] <= 1'b1;
        end

        // Lookup progress
        if (t_go && (t_port == 1'(p))) begin
          lookup_wait[p] <= 1'b0;
        end
        if (no_candidate && (tout_port == 1'(p))) begin
          lookup_busy[p] <= 1'b0;
        end
        if (m_valid && (m_port == 1'(p)) && lookup_busy[p] && (m_match || m_last)) begin
          lookup_busy[p] <= 1'b0;
        end

        // Window result
        if (win_valid && (win_port == 1'(p))) begin
          window_wait[p] <= 1'b0;
        end

        // Hand-off
        if (hand_go && (hand_port == 1'(p))) begin
          ctx_done[p]  <= 1'b0;
          ctx_index[p] <= 5'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (word_take && (pick_port == 1'(p))) begin

        // Word 0: header, sequence number, upper stream ID, slot
        if (word_start) begin
          ctx_header_ok[p] <= header_good;
          ctx_seq[p]       <= word_data[23:16];
          ctx_id[p]        <= {swap32(word_data[63:32]), 32'(ctx_id[p])};
          ctx_slot[p]      <= alloc_slot;
          ctx_has_slot[p]  <= alloc_any;
          ctx_cut[p]       <= 1'b0;
          ctx_found[p]     <= 1'b0;
          ctx_keep_ok[p]   <= 1'b1;
        end

        // Word 1: lower stream ID, presentation time
        if (word_index == 5'd1) begin
          ctx_id[p]  <= {32'(ctx_id[p] >> 32), swap32(word_data[31:0])};
          ctx_key[p] <= word_time[23:0];
        end

        // Word 2: stream_data_length
        if (word_index == 5'd2) begin
          ctx_length[p] <= {1'b0, word_data[39:32], word_data[47:40]} + 17'd24;
        end

        // Every non-last word must be full
        if (!word_last && (word_keep != 8'hFF)) begin
          ctx_keep_ok[p] <= 1'b0;
        end
        if (word_last) begin
          ctx_bytes[p] <= {1'b0, word_index[3:0], 3'b000} + {4'd0, count8(word_keep)};
          ctx_short[p] <= (word_index < 5'(PADDED_MAX_BYTES / 8))
                          || ((word_index == 5'(PADDED_MAX_BYTES / 8)) && (count8(word_keep) <= 4'(PADDED_MAX_BYTES % 8)));
        end
      end

      if (cut_take && (pick_port == 1'(p)) && (ctx_index[p] != 5'd0)) begin
        ctx_cut[p] <= 1'b1;
      end

      if (m_valid && (m_port == 1'(p)) && lookup_busy[p] && m_match) begin
        ctx_found[p]  <= 1'b1;
        ctx_stream[p] <= m_index;
      end

      if (win_valid && (win_port == 1'(p))) begin
        ctx_window_ok[p] <= win_inside;
      end
    end
  end

  // ===========================================================================
  // Finish stage
  // ===========================================================================

  // Sequence memory clear after reset. While it runs, RX_SEQ reads answer 0,
  // enabling skips its own clear, and a sequence update waits in F_READ.
  logic        sweep_active;
  logic [5:0]  sweep_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_index  <= 6'd0;
    end else if (sweep_active) begin
      sweep_index  <= sweep_index + 6'd1;
      sweep_active <= (sweep_index != 6'd63);
    end
  end

  logic        f_port;
  logic [6:0]  f_slot;
  logic        f_has_slot;
  logic        f_cut;
  logic        f_header_ok;
  logic        f_length_ok;
  logic        f_found;
  logic        f_window_ok;
  logic [5:0]  f_stream;
  logic [7:0]  f_seq;
  logic [23:0] f_key;
  logic [26:0] f_seq_word;   // sequence word less its seen bit, which every write sets
  logic [27:0] seq_rdata;
  logic        f_update;
  logic        f_accept;
  logic        f_attempt;
  logic        f_finished;
  logic [7:0]  f_event;

  assign f_update = !ctx_cut[hand_port] && ctx_header_ok[hand_port] && length_ok[hand_port] && ctx_found[hand_port];

  always_ff @(posedge clk) begin
    if (hand_go) begin
      f_port      <= hand_port;
      f_slot      <= ctx_slot[hand_port];
      f_has_slot  <= ctx_has_slot[hand_port];
      f_cut       <= ctx_cut[hand_port];
      f_header_ok <= ctx_header_ok[hand_port];
      f_length_ok <= length_ok[hand_port];
      f_found     <= ctx_found[hand_port];
      f_window_ok <= ctx_window_ok[hand_port];
      f_stream    <= ctx_stream[hand_port];
      f_seq       <= ctx_seq[hand_port];
      f_key       <= ctx_key[hand_port];
    end
  end

  // Sequence update, read-modify-write
  logic [7:0]  seq_expected;
  logic [15:0] seq_gaps;
  logic        seq_seen;
  logic [15:0] seq_gaps_next;

  assign seq_expected  = seq_rdata[7:0];
  assign seq_gaps      = seq_rdata[23:8];
  assign seq_seen      = seq_rdata[24];
  assign seq_gaps_next = (seq_seen && (f_seq != seq_expected) && (seq_gaps != 16'hFFFF)) ? seq_gaps + 16'd1 : seq_gaps;

  always_ff @(posedge clk) begin
    if (f_state == F_MODIFY) begin
      f_seq_word <= {seq_rdata[27:25], seq_gaps_next, f_seq + 8'd1};
    end
  end

  // Result in check order
  assign f_accept = !f_cut && f_header_ok && f_length_ok && f_found && f_window_ok && f_has_slot;

  always_comb begin
    f_event = 8'd0;
    if (f_cut) begin
      f_event[CNT_RX_CUT] = 1'b1;
    end else if (!f_header_ok) begin
      f_event[CNT_RX_HEADER_ERROR] = 1'b1;
    end else if (!f_length_ok) begin
      f_event[CNT_RX_LENGTH_ERROR] = 1'b1;
    end else if (!f_found) begin
      f_event[CNT_RX_UNKNOWN_ID] = 1'b1;
    end else if (!f_window_ok) begin
      f_event[CNT_RX_WINDOW_ERROR] = 1'b1;
    end else if (!f_has_slot) begin
      f_event[CNT_RX_NO_SLOT] = 1'b1;
    end else if (f_port) begin
      f_event[CNT_RX1_ACCEPTED] = 1'b1;
    end else begin
      f_event[CNT_RX0_ACCEPTED] = 1'b1;
    end
  end

  // A slot is offered or freed only after its last row has left the row
  // register, so a late row write never lands in a slot already reused.
  assign f_attempt     = (f_state == F_WRITE) || (f_state == F_COMMIT);
  assign f_finished    = f_attempt && !finish_slot_busy && (!f_accept || commit_room);
  assign finish_slot   = f_slot;
  assign commit_key    = f_key;
  assign commit_valid  = f_finished && f_accept;
  assign discard_valid = f_finished && !f_accept && f_has_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_state   <= F_IDLE;
      rx_events <= 8'd0;
    end else begin
      rx_events <= f_finished ? f_event : 8'd0;
      case (f_state)
        F_IDLE: begin
          if (hand_go) begin
            f_state <= f_update ? F_READ : F_COMMIT;
          end
        end
        F_READ: begin
          if (!sweep_active) begin
            f_state <= F_MODIFY;
          end
        end
        F_MODIFY: begin
          f_state <= F_WRITE;
        end
        default: begin
          f_state <= f_finished ? F_IDLE : F_COMMIT;
        end
      endcase
    end
  end

  // ===========================================================================
  // Stream table registers
  // ===========================================================================

  localparam logic [3:0] C_IDLE       = 4'd0;
  localparam logic [3:0] C_DECODE     = 4'd1;
  localparam logic [3:0] C_ID_WRITE   = 4'd2;
  localparam logic [3:0] C_ID_READ    = 4'd3;
  localparam logic [3:0] C_ID_DATA    = 4'd4;
  localparam logic [3:0] C_SEQ_READ   = 4'd5;
  localparam logic [3:0] C_SEQ_DATA   = 4'd6;
  localparam logic [3:0] C_EN_READ    = 4'd7;
  localparam logic [3:0] C_EN_TAG     = 4'd8;
  localparam logic [3:0] C_EN_COMPARE = 4'd9;
  localparam logic [3:0] C_EN_COUNT   = 4'd10;
  localparam logic [3:0] C_EN_SUM     = 4'd11;
  localparam logic [3:0] C_EN_CHECK   = 4'd12;
  localparam logic [3:0] C_EN_CLEAR   = 4'd13;
  localparam logic [3:0] C_EN_SET     = 4'd14;

  localparam logic [1:0] R_ID_LO = 2'd0;
  localparam logic [1:0] R_ID_HI = 2'd1;
  localparam logic [1:0] R_CTRL  = 2'd2;
  localparam logic [1:0] R_SEQ   = 2'd3;

  // Kept in its written encoding, as the flow synthesizes it without

  // state machine recoding

  (* fsm_encoding = "none" *)

  logic [3:0]  c_step;
  logic        cfg_write_q;
  logic [5:0]  cfg_index;
  logic [1:0]  cfg_register;
  logic        cfg_in_table;
  logic [31:0] cfg_wdata_q;
  logic        cfg_enabled;
  logic [31:0] cfg_counts;
  logic        cfg_share_full;   // enabled tags already at TAG_MAX_SHARE
  logic        lookup_active;
  logic        seq_free;
  logic        cfg_id_read_wait;
  logic        cfg_id_read_go;
  logic        cfg_id_write_wait;
  logic        cfg_id_write_go;
  logic        cfg_seq_go;
  logic        cfg_seq_clear;

  // Resource grants, parser first
  assign lookup_active     = tout_valid || c_active || rd_valid;
  assign seq_free          = !sweep_active && (f_state != F_READ) && (f_state != F_MODIFY) && (f_state != F_WRITE);
  assign cfg_id_read_wait  = (c_step == C_ID_READ) || (c_step == C_EN_READ);
  assign cfg_id_read_go    = cfg_id_read_wait && !rd_valid;
  assign cfg_id_write_wait = (c_step == C_ID_WRITE);
  assign cfg_id_write_go   = cfg_id_write_wait && !lookup_active;
  assign cfg_lookup_hold   = (cfg_id_read_wait && rd_valid) || (cfg_id_write_wait && lookup_active)
                             || (c_step == C_EN_TAG) || (c_step == C_EN_COMPARE);
  assign cfg_seq_go        = ((c_step == C_SEQ_READ) || (c_step == C_EN_CLEAR)) && seq_free;
  assign cfg_seq_clear     = (c_step == C_EN_CLEAR);
  assign cfg_compare_go    = (c_step == C_EN_COMPARE) && (!tout_valid || c_take);
  assign cfg_enabled       = tag_enables[cfg_index];

  assign tag_set   = (c_step == C_EN_SET);
  assign tag_clear = (c_step == C_DECODE) && cfg_in_table && (cfg_register == R_CTRL) && cfg_write_q
                     && cfg_enabled && !cfg_wdata_q[0];
  assign tag_index  = cfg_index;
  assign tag_update = cfg_tag;

  // A request is taken only in C_IDLE, so a late one never changes the
  // stream, register or data of an operation still in progress.
  always_ff @(posedge clk) begin
    if (cfg_req && (c_step == C_IDLE)) begin
      cfg_write_q  <= cfg_write;
      cfg_index    <= cfg_offset[9:4];
      cfg_register <= cfg_offset[3:2];
      cfg_in_table <= (cfg_offset[11:10] == 2'd0);
      cfg_wdata_q  <= cfg_wdata;
    end
    if (c_step == C_EN_TAG) begin
      cfg_tag <= id_tag(id_rdata);
    end
    if (c_step == C_EN_COUNT) begin
      for (int g = 0; g < 8; g++) begin
        cfg_counts[4*g +: 4] <= count8(tag_candidates[8*g +: 8]);
      end
    end
    if (c_step == C_EN_SUM) begin
      cfg_share_full <= (({3'd0, cfg_counts[3:0]}   + {3'd0, cfg_counts[7:4]})
                       + ({3'd0, cfg_counts[11:8]}  + {3'd0, cfg_counts[15:12]})
                       + ({3'd0, cfg_counts[19:16]} + {3'd0, cfg_counts[23:20]})
                       + ({3'd0, cfg_counts[27:24]} + {3'd0, cfg_counts[31:28]})) >= 7'(TAG_MAX_SHARE);
    end
  end

  // Request sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_step    <= C_IDLE;
      cfg_done  <= 1'b0;
      cfg_error <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_done  <= 1'b0;
      cfg_error <= 1'b0;
      cfg_rdata <= 32'd0;
      case (c_step)
        C_IDLE: begin
          if (cfg_req) begin
            c_step <= C_DECODE;
          end
        end
        C_DECODE: begin
          if (!cfg_in_table) begin
            cfg_done  <= 1'b1;
            cfg_error <= 1'b1;
            c_step    <= C_IDLE;
          end else if (cfg_register == R_CTRL) begin
            if (!cfg_write_q) begin
              cfg_done  <= 1'b1;
              cfg_rdata <= {31'd0, cfg_enabled};
              c_step    <= C_IDLE;
            end else if (cfg_wdata_q[0] && !cfg_enabled) begin
              c_step    <= C_EN_READ;
            end else begin
              cfg_done  <= 1'b1;
              c_step    <= C_IDLE;
            end
          end else if (cfg_register == R_SEQ) begin
            if (cfg_write_q || sweep_active) begin
              cfg_done <= 1'b1;
              c_step   <= C_IDLE;
            end else begin
              c_step   <= C_SEQ_READ;
            end
          end else if (cfg_write_q) begin
            if (cfg_enabled) begin
              cfg_done  <= 1'b1;
              cfg_error <= 1'b1;
              c_step    <= C_IDLE;
            end else begin
              c_step    <= C_ID_WRITE;
            end
          end else begin
            c_step <= C_ID_READ;
          end
        end

        // Stream ID
        C_ID_WRITE: begin
          if (cfg_id_write_go) begin
            cfg_done <= 1'b1;
            c_step   <= C_IDLE;
          end
        end
        C_ID_READ: begin
          if (cfg_id_read_go) begin
            c_step <= C_ID_DATA;
          end
        end
        C_ID_DATA: begin
          cfg_done  <= 1'b1;
          cfg_rdata <= (cfg_register == R_ID_HI) ? id_rdata[63:32] : id_rdata[31:0];
          c_step    <= C_IDLE;
        end

        // Sequence state
        C_SEQ_READ: begin
          if (cfg_seq_go) begin
            c_step <= C_SEQ_DATA;
          end
        end
        C_SEQ_DATA: begin
          cfg_done  <= 1'b1;
          cfg_rdata <= {7'd0, seq_rdata[24:0]};
          c_step    <= C_IDLE;
        end

        // Enable: read the ID, count enabled streams on its tag
        C_EN_READ: begin
          if (cfg_id_read_go) begin
            c_step <= C_EN_TAG;
          end
        end
        C_EN_TAG: begin
          c_step <= C_EN_COMPARE;
        end
        C_EN_COMPARE: begin
          if (cfg_compare_go) begin
            c_step <= C_EN_COUNT;
          end
        end
        C_EN_COUNT: begin
          c_step <= C_EN_SUM;
        end
        C_EN_SUM: begin
          c_step <= C_EN_CHECK;
        end
        C_EN_CHECK: begin
          if (cfg_share_full) begin
            cfg_done  <= 1'b1;
            cfg_error <= 1'b1;
            c_step    <= C_IDLE;
          end else begin
            c_step    <= C_EN_CLEAR;
          end
        end
        C_EN_CLEAR: begin
          if (cfg_seq_go || sweep_active) begin
            c_step <= C_EN_SET;
          end
        end
        default: begin
          cfg_done <= 1'b1;
          c_step   <= C_IDLE;
        end
      endcase
    end
  end

  // ===========================================================================
  // Memories
  // ===========================================================================

  logic        id_read;
  logic [5:0]  id_read_addr;
  logic [63:0] id_write_mask;

  assign id_read       = rd_valid || cfg_id_read_go;
  assign id_read_addr  = rd_valid ? rd_index : cfg_index;
  assign id_write_mask = (cfg_register == R_ID_LO) ? {32'd0, {32{1'b1}}} : {{32{1'b1}}, 32'd0};

  regfile_64x64 u_rx_id_mem (
    .clk        (clk),
    .read       (id_read),
    .read_addr  (id_read_addr),
    .read_data  (id_rdata),
    .write      (cfg_id_write_go),
    .write_addr (cfg_index),
    .write_data ({cfg_wdata_q, cfg_wdata_q}),
    .write_mask (id_write_mask)
  );

  logic        seq_enable;
  logic        seq_write;
  logic [5:0]  seq_addr;
  logic [27:0] seq_wdata;

  assign seq_enable = sweep_active || (f_state == F_READ) || (f_state == F_WRITE) || cfg_seq_go;
  assign seq_write  = sweep_active || (f_state == F_WRITE) || (cfg_seq_go && cfg_seq_clear);
  assign seq_addr   = sweep_active ? sweep_index : (((f_state == F_READ) || (f_state == F_WRITE)) ? f_stream : cfg_index);
  assign seq_wdata  = (f_state == F_WRITE) ? {f_seq_word[26:24], 1'b1, f_seq_word[23:0]} : 28'd0;

  sram_64x28 u_rx_seq_mem (
    .clk    (clk),
    .enable (seq_enable),
    .write  (seq_write),
    .addr   (seq_addr),
    .wdata  (seq_wdata),
    .rdata  (seq_rdata)
  );

endmodule
