// =============================================================================
// tx_packer.sv : hub messages to ACF frames in transmit assembly memory
// =============================================================================

module tx_packer
  import acf_pkg::*;
#(
  parameter int NUM_CHANNELS = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [63:0]               gptp_now,
  input  logic                      gptp_step,

  // Ingress buffer
  input  logic [5:0]                commit_ptr,
  output logic [4:0]                desc_index,
  input  logic [17:0]               desc_head,
  input  logic [4:0]                desc_channel,
  input  logic [3:0]                desc_count,
  input  logic [63:0]               head_data,
  input  logic [3:0]                head_count,
  output logic [3:0]                free_words,
  input  logic                      ingress_drop,

  // Stream table
  input  logic [TX_STREAMS*64-1:0]  stream_id,
  input  logic [TX_STREAMS*32-1:0]  stream_transit,
  input  logic [TX_STREAMS*24-1:0]  stream_timeout,
  input  logic [TX_STREAMS-1:0]     stream_port,
  input  logic [TX_STREAMS-1:0]     stream_enable,
  input  logic [NUM_CHANNELS-1:0]   map_valid,
  input  logic [NUM_CHANNELS*5-1:0] map_stream,
  input  logic                      cmd_valid,
  input  logic                      cmd_enable,
  input  logic [4:0]                cmd_stream,
  output logic                      cmd_done,

  // Closed frames and assembly memory reads for the framer
  output logic [TX_STREAMS-1:0]     frame_ready,
  output logic [TX_STREAMS-1:0]     frame_port,
  output logic [TX_STREAMS*5-1:0]   frame_fill,
  input  logic [TX_STREAMS-1:0]     drain_clear,
  input  logic                      asm_read,
  input  logic [7:0]                asm_read_addr,
  output logic                      asm_read_grant,
  output logic [127:0]              asm_read_data,
  output logic                      asm_read_valid,

  // Counter events
  output logic                      event_accepted,
  output logic                      event_dropped,
  output logic [1:0]                event_frames,
  output logic                      event_timeout
);

  localparam logic [4:0] FRAME_QUADLETS = 5'(ACF_MAX_BYTES / 4);
  localparam int         QUEUE_DEPTH    = 4;
  localparam logic [7:0] TSCF_FLAGS     = 8'h81;
  localparam logic [2:0] META_ROW       = 3'd7;

  localparam logic [1:0] OP_MESSAGE = 2'd0;
  localparam logic [1:0] OP_TIMEOUT = 2'd1;
  localparam logic [1:0] OP_ENABLE  = 2'd2;
  localparam logic [1:0] OP_DISABLE = 2'd3;

  function automatic logic [31:0] swap32(input logic [31:0] value);
    swap32 = {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  function automatic logic [4:0] first_set(input logic [31:0] mask);
    first_set = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (mask[i]) begin
        first_set = 5'(i);
      end
    end
  endfunction

  // Window of eight quadlets: the row's quadlets below pos, then count new ones
  function automatic logic [255:0] place(input logic [127:0] row, input logic [1:0] pos,
                                         input logic [127:0] quads, input logic [2:0] count);
    place = 256'd0;
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 4; k++) begin
        if (i < 4 && i < 32'(pos)) begin
          place[32*i +: 32] = row[32*i +: 32];
        end else if (i == 32'(pos) + k && k < 32'(count)) begin
          place[32*i +: 32] = quads[32*k +: 32];
        end
      end
    end
  endfunction

  function automatic logic [31:0] subtract_select(input logic [31:0] a, input logic [31:0] b);
    logic       carry;
    logic [8:0] with0;
    logic [8:0] with1;
    carry = 1'b1;
    for (int g = 0; g < 4; g++) begin
      with0 = {1'b0, a[8*g +: 8]} + {1'b0, ~b[8*g +: 8]};
      with1 = {1'b0, a[8*g +: 8]} + {1'b0, ~b[8*g +: 8]} + 9'd1;
      subtract_select[8*g +: 8] = carry ? with1[7:0] : with0[7:0];
      carry = carry ? with1[8] : with0[8];
    end
  endfunction

  // State memory word: sequence 8, fill 5, open 1, presentation time 32
  function automatic logic [45:0] state_word(input logic [7:0] seq, input logic [4:0] fill,
                                             input logic open, input logic [31:0] ptime);
    state_word = {seq, fill, open, ptime};
  endfunction

  // ---------------------------------------------------------------------------
  // Shared registers
  // ---------------------------------------------------------------------------
  logic [TX_STREAMS-1:0]   draining;
  logic [TX_STREAMS-1:0]   open_streams;
  logic [TX_STREAMS-1:0]   open_next;
  logic [TX_STREAMS-1:0]   step_close;
  logic                    step_sweep;
  logic [TX_STREAMS-1:0]   pending;
  logic [2:0]              queue_count;
  logic                    cancel;
  logic [5:0]              cancel_index;

  logic                    r_valid;
  logic [1:0]              r_kind;
  logic                    d_valid;
  logic [1:0]              d_kind;
  logic                    e_valid;
  logic [1:0]              e_kind;
  logic [4:0]              e_stream;

  logic                    r_live;
  logic                    d_live;
  logic                    e_live;

  // A cancelled message kills every younger message op. Timeout and table
  // ops carry on, because they do not depend on message order.
  assign r_live = r_valid && !(cancel && r_kind == OP_MESSAGE);
  assign d_live = d_valid && !(cancel && d_kind == OP_MESSAGE);
  assign e_live = e_valid && !(cancel && e_kind == OP_MESSAGE);

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------
  logic [5:0] issue_ptr;
  logic       desc_present;
  logic       desc_map_hit;
  logic [4:0] desc_stream;
  logic [2:0] flight_messages;
  logic       queue_room;
  logic       message_ready;
  logic       command_busy;
  logic       command_ready;
  logic       timeout_slot;
  logic       timeout_ready;
  logic [4:0] scan_ptr;
  logic [4:0] scan_stream;
  logic       issue_timeout;
  logic       issue_command;
  logic       issue_message;
  logic [31:0] scan_window;

  assign desc_index = issue_ptr[4:0];

  always_comb begin
    desc_map_hit = 1'b0;
    desc_stream  = 5'd0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (desc_channel == c[4:0]) begin
        desc_map_hit = map_valid[c];
        desc_stream  = map_stream[5*c +: 5];
      end
    end
  end

  assign desc_present    = issue_ptr != commit_ptr;
  assign flight_messages = 3'(r_valid && r_kind == OP_MESSAGE)
                         + 3'(d_valid && d_kind == OP_MESSAGE)
                         + 3'(e_valid && e_kind == OP_MESSAGE);
  assign queue_room      = queue_count + flight_messages < 3'(QUEUE_DEPTH);
  assign message_ready   = desc_present && queue_room && !cancel
                        && !(desc_map_hit && draining[desc_stream]);
  assign command_ready   = cmd_valid && !command_busy;

  // Next open stream at or after the scan pointer
  assign scan_window   = 32'({open_streams, open_streams} >> scan_ptr);
  assign scan_stream   = scan_ptr + first_set(scan_window);
  assign timeout_ready = |open_streams;
  assign step_sweep    = |step_close;

  // Timeout checks own every other cycle, so each open stream is checked at
  // least once in 2 x 32 cycles whatever the message load. While frames
  // opened before a time step are left, checks also take every cycle that a
  // table request leaves, so the sweep ends within 32 checks.
  assign issue_timeout = timeout_ready
                      && (timeout_slot || (!command_ready && (step_sweep || !message_ready)));
  assign issue_command = !issue_timeout && command_ready;
  assign issue_message = !issue_timeout && !issue_command && message_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ptr    <= 6'd0;
      scan_ptr     <= 5'd0;
      timeout_slot <= 1'b0;
      command_busy <= 1'b0;
    end else begin
      timeout_slot <= !timeout_slot;
      if (cancel) begin
        issue_ptr <= cancel_index;
      end else if (issue_message) begin
        issue_ptr <= issue_ptr + 6'd1 + {2'd0, desc_count};
      end
      if (issue_timeout) begin
        scan_ptr <= scan_stream + 5'd1;
      end
      if (issue_command) begin
        command_busy <= 1'b1;
      end else if (cmd_done) begin
        command_busy <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage R: state memory read
  // ---------------------------------------------------------------------------
  logic [4:0]  r_stream;
  logic [5:0]  r_index;
  logic [17:0] r_head;
  logic [3:0]  r_count;
  logic        r_map_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= issue_timeout || issue_command || issue_message;
    end
  end

  always_ff @(posedge clk) begin
    r_index   <= issue_ptr;
    r_head    <= desc_head;
    r_count   <= desc_count;
    r_map_hit <= desc_map_hit;
    if (issue_timeout) begin
      r_kind   <= OP_TIMEOUT;
      r_stream <= scan_stream;
    end else if (issue_command) begin
      r_kind   <= cmd_enable ? OP_ENABLE : OP_DISABLE;
      r_stream <= cmd_stream;
    end else begin
      r_kind   <= OP_MESSAGE;
      r_stream <= desc_stream;
    end
  end

  // Descriptor checks
  logic [6:0] r_type;
  logic [8:0] r_length;
  logic [1:0] r_pad;
  logic [2:0] r_header_quads;
  logic       r_type_ok;
  logic       r_length_ok;
  logic [4:0] r_payload_quads;
  logic [6:0] r_payload_bytes;
  logic       r_payload_ok;
  logic [3:0] r_expected_words;
  logic       r_malformed;

  assign r_type           = r_head[7:1];
  assign r_length         = {r_head[0], r_head[15:8]};
  assign r_pad            = r_head[17:16];
  assign r_header_quads   = r_type == ACF_LIN ? 3'd3 : 3'd4;
  assign r_type_ok        = r_type == ACF_FLEXRAY || r_type == ACF_CAN || r_type == ACF_LIN;
  assign r_length_ok      = r_length <= 9'(FRAME_QUADLETS) && r_length >= 9'(r_header_quads);
  assign r_payload_quads  = r_length[4:0] - 5'(r_header_quads);
  assign r_payload_bytes  = {r_payload_quads, 2'b00} - 7'(r_pad);
  assign r_payload_ok     = r_payload_quads != 5'd0 || r_pad == 2'd0;
  assign r_expected_words = 4'((r_payload_bytes + 7'd7) >> 3);
  assign r_malformed      = !(r_type_ok && r_length_ok && r_payload_ok && r_map_hit
                           && r_count == r_expected_words);

  // ---------------------------------------------------------------------------
  // Stage D: state memory data and bypass
  // ---------------------------------------------------------------------------
  logic [4:0]  d_stream;
  logic [5:0]  d_index;
  logic [4:0]  d_length;
  logic        d_malformed;
  logic [31:0] d_transit;
  logic [23:0] d_timeout;
  logic [45:0] state_rdata;
  logic [45:0] d_state;

  logic        w_valid;
  logic [4:0]  w_stream;
  logic [45:0] w_state;
  logic        landed_valid;
  logic [45:0] landed_state;

  regfile_32x46 u_tx_state_mem (
    .clk        (clk),
    .read       (r_valid),
    .read_addr  (r_stream),
    .read_data  (state_rdata),
    .write      (w_valid),
    .write_addr (w_stream),
    .write_data (w_state),
    .write_mask ({46{1'b1}})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= r_live;
    end
  end

  always_ff @(posedge clk) begin
    d_kind      <= r_kind;
    d_stream    <= r_stream;
    d_index     <= r_index;
    d_length    <= r_length[4:0];
    d_malformed <= r_malformed;
    d_transit   <= stream_transit[32*r_stream +: 32];
    d_timeout   <= stream_timeout[24*r_stream +: 24];
  end

  // Stream matches for the bypass are compared one stage early, against the
  // ops that will be in W and in the landed copy one cycle later.
  logic d_after_w;
  logic d_after_landed;
  logic e_after_w;

  always_ff @(posedge clk) begin
    d_after_w      <= r_stream == e_stream;
    d_after_landed <= r_stream == w_stream;
    e_after_w      <= d_stream == e_stream;
  end

  // The write in W is newer than the one that landed on the read edge, which
  // the register file does not return on a same-address read.
  always_comb begin
    if (w_valid && d_after_w) begin
      d_state = w_state;
    end else if (landed_valid && d_after_landed) begin
      d_state = landed_state;
    end else begin
      d_state = state_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage E: decide
  // ---------------------------------------------------------------------------
  logic [5:0]  e_index;
  logic [4:0]  e_length;
  logic        e_malformed;
  logic [31:0] e_transit;
  logic [31:0] e_offset;
  logic [45:0] e_state_reg;
  logic        e_enabled;
  logic        e_port;
  logic        e_draining;
  logic        e_step;
  logic        close_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_live;
    end
  end

  always_ff @(posedge clk) begin
    e_kind      <= d_kind;
    e_stream    <= d_stream;
    e_index     <= d_index;
    e_length    <= d_length;
    e_malformed <= d_malformed;
    e_transit   <= d_transit;
    e_state_reg <= d_state;
    e_port      <= stream_port[d_stream];
  end

  // Offset of the deadline from the presentation time. The subtraction is
  // written as a carry-select over bytes, because a plain ripple is the
  // longest path in D.
  always_ff @(posedge clk) begin
    e_offset <= subtract_select(d_transit, {8'd0, d_timeout});
  end

  // Table and drain flags are looked up in D. An enable, disable or close
  // decided in E on the same edge is folded in, because the flop it sets is
  // not yet visible to the lookup. A step mark needs no fold, because the
  // bypass already shows the frame of a stale mark closed.
  always_ff @(posedge clk) begin
    if (cmd_done && e_stream == d_stream) begin
      e_enabled <= e_kind == OP_ENABLE;
    end else begin
      e_enabled <= stream_enable[d_stream];
    end
    e_draining <= draining[d_stream] || (close_frame && e_stream == d_stream);
    e_step     <= step_close[d_stream];
  end

  logic [45:0] e_state;
  logic [7:0]  e_seq;
  logic [4:0]  e_fill;
  logic        e_open;
  logic [31:0] e_ptime;
  logic [31:0] fresh_ptime;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] timeout_margin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        timed_out;
  logic [4:0]  base_fill;
  logic [5:0]  sum_fill;
  logic        fits;
  logic [31:0] message_ptime;

  assign e_state        = (w_valid && e_after_w) ? w_state : e_state_reg;
  assign e_seq          = e_state[45:38];
  assign e_fill         = e_state[37:33];
  assign e_open         = e_state[32];
  assign e_ptime        = e_state[31:0];
  assign fresh_ptime    = gptp_now[31:0] + e_transit;
  assign timeout_margin = gptp_now[31:0] + e_offset - e_ptime;
  assign timed_out      = e_open && (e_step || !timeout_margin[31]);
  assign base_fill      = e_open ? e_fill : 5'd0;
  assign sum_fill       = {1'b0, base_fill} + {1'b0, e_length};
  assign fits           = sum_fill <= {1'b0, FRAME_QUADLETS};
  assign message_ptime  = e_open ? e_ptime : fresh_ptime;

  logic        write_state;
  logic [45:0] next_state;
  logic [4:0]  close_fill;
  logic [31:0] close_ptime;
  logic        push;
  logic        push_skip;
  logic        cancel_now;
  logic        accept_now;
  logic        drop_now;
  logic        timeout_now;

  always_comb begin
    write_state = 1'b0;
    next_state  = e_state;
    close_frame = 1'b0;
    close_fill  = e_fill;
    close_ptime = e_ptime;
    push        = 1'b0;
    push_skip   = 1'b0;
    cancel_now  = 1'b0;
    accept_now  = 1'b0;
    drop_now    = 1'b0;
    timeout_now = 1'b0;
    if (e_live) begin
      case (e_kind)
        OP_MESSAGE: begin
          if (e_malformed || !e_enabled) begin
            push      = 1'b1;
            push_skip = 1'b1;
            drop_now  = 1'b1;
          end else if (e_draining) begin
            cancel_now = 1'b1;
          end else if (!fits) begin
            cancel_now  = 1'b1;
            close_frame = 1'b1;
            write_state = 1'b1;
            next_state  = state_word(e_seq + 8'd1, 5'd0, 1'b0, e_ptime);
          end else begin
            push        = 1'b1;
            accept_now  = 1'b1;
            write_state = 1'b1;
            if (sum_fill == {1'b0, FRAME_QUADLETS}) begin
              close_frame = 1'b1;
              close_fill  = sum_fill[4:0];
              close_ptime = message_ptime;
              next_state  = state_word(e_seq + 8'd1, 5'd0, 1'b0, message_ptime);
            end else begin
              next_state  = state_word(e_seq, sum_fill[4:0], 1'b1, message_ptime);
            end
          end
        end
        OP_TIMEOUT: begin
          if (timed_out) begin
            timeout_now = 1'b1;
            close_frame = 1'b1;
            write_state = 1'b1;
            next_state  = state_word(e_seq + 8'd1, 5'd0, 1'b0, e_ptime);
          end
        end
        OP_DISABLE: begin
          if (e_open) begin
            close_frame = 1'b1;
            write_state = 1'b1;
            next_state  = state_word(e_seq + 8'd1, 5'd0, 1'b0, e_ptime);
          end
        end
        default: begin
          write_state = 1'b1;
          next_state  = state_word(8'd0, 5'd0, 1'b0, 32'd0);
        end
      endcase
    end
  end

  assign cmd_done = e_live && (e_kind == OP_ENABLE || e_kind == OP_DISABLE);

  // ---------------------------------------------------------------------------
  // Stage W: state memory write
  // ---------------------------------------------------------------------------
  always_comb begin
    open_next = open_streams;
    if (w_valid) begin
      open_next[w_stream] = w_state[32];
    end
  end

  // Frames open at a time step are marked, and a mark clears when its frame
  // closes. Their presentation times belong to the old time base, which the
  // 32-bit deadline test cannot compare with the new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid      <= 1'b0;
      landed_valid <= 1'b0;
      cancel       <= 1'b0;
      open_streams <= '0;
      step_close   <= '0;
    end else begin
      w_valid      <= write_state;
      landed_valid <= w_valid;
      cancel       <= cancel_now;
      open_streams <= open_next;
      step_close   <= (gptp_step ? open_streams : step_close) & open_next;
    end
  end

  always_ff @(posedge clk) begin
    w_stream      <= e_stream;
    w_state       <= next_state;
    landed_state  <= w_state;
    cancel_index  <= e_index;
  end

  // ---------------------------------------------------------------------------
  // Closed frames
  // ---------------------------------------------------------------------------
  logic [TX_STREAMS-1:0] close_mask;
  logic [TX_STREAMS-1:0] published;
  logic [TX_STREAMS-1:0] publish_mask;
  logic [TX_STREAMS-1:0] closed_port;
  logic [4:0]            closed_fill [TX_STREAMS];
  logic                  meta_valid;
  logic [7:0]            meta_addr;
  logic [127:0]          meta_data;
  logic [4:0]            close_stream;
  logic [4:0]            close_length;
  logic [31:0]           close_time;
  logic [7:0]            close_seq;
  logic                  close_port;
  logic [63:0]           close_id;

  // A frame closed in E is published in W, from the stream of the state write
  assign close_stream = w_stream;
  assign close_mask   = close_frame ? TX_STREAMS'(1) << e_stream : '0;
  assign publish_mask = meta_valid ? TX_STREAMS'(1) << close_stream : '0;

  // Draining is set in E for later ops. The framer sees the frame one cycle
  // later, when its length and port have been written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining   <= '0;
      published  <= '0;
      meta_valid <= 1'b0;
    end else begin
      draining   <= (draining | close_mask) & ~drain_clear;
      published  <= (published | publish_mask) & ~drain_clear;
      meta_valid <= close_frame;
    end
  end

  always_ff @(posedge clk) begin
    close_length <= close_fill;
    close_time   <= close_ptime;
    close_seq    <= e_seq;
    close_port   <= e_port;
    if (meta_valid) begin
      closed_port[close_stream] <= close_port;
      closed_fill[close_stream] <= close_length;
    end
  end

  // The header snapshot goes to row 7 of the stream, which frame data never
  // reaches, so a later table write cannot change a frame already closed.
  assign close_id  = stream_id[64*close_stream +: 64];
  assign meta_addr = {close_stream, META_ROW};
  assign meta_data = {swap32(close_time), swap32(close_id[31:0]),
                      swap32(close_id[63:32]), 8'd0, close_seq, TSCF_FLAGS, SUBTYPE_TSCF};

  // Registered for timing. A frame being drained in this cycle is masked, and
  // a frame whose last message is still being placed shows as pending.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_ready <= '0;
    end else begin
      frame_ready <= published & ~pending & ~drain_clear;
    end
  end

  assign frame_port  = closed_port;

  for (genvar m = 0; m < TX_STREAMS; m++) begin : g_fill
    assign frame_fill[5*m +: 5] = closed_fill[m];
  end

  // ---------------------------------------------------------------------------
  // Assembly queue
  // ---------------------------------------------------------------------------
  // The entry fields are packed arrays, so that every synthesis read keeps
  // them as registers under their own names.
  logic [QUEUE_DEPTH-1:0]       queue_valid;
  logic [QUEUE_DEPTH-1:0]       queue_skip;
  logic [QUEUE_DEPTH-1:0][4:0]  queue_stream;
  logic [QUEUE_DEPTH-1:0][4:0]  queue_fill;
  logic [QUEUE_DEPTH-1:0][63:0] queue_capture;
  logic [1:0]                   queue_head;
  logic [1:0]                   queue_tail;
  logic                         pop;

  logic                   head_valid;
  logic                   head_skip;
  logic [4:0]             head_stream;
  logic [4:0]             head_fill;
  logic [63:0]            head_capture;

  assign head_valid   = queue_valid[queue_head];
  assign head_skip    = queue_skip[queue_head];
  assign head_stream  = queue_stream[queue_head];
  assign head_fill    = queue_fill[queue_head];
  assign head_capture = queue_capture[queue_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail              <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head              <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // A free tail slot is loaded in every cycle, so that only its valid bit
  // waits for the decision in E.
  always_ff @(posedge clk) begin
    if (!queue_valid[queue_tail]) begin
      queue_skip[queue_tail]    <= push_skip;
      queue_stream[queue_tail]  <= e_stream;
      queue_fill[queue_tail]    <= base_fill;
      queue_capture[queue_tail] <= gptp_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Data path: message quadlets into 16-byte rows
  // ---------------------------------------------------------------------------
  localparam logic [2:0] DP_IDLE   = 3'd0;
  localparam logic [2:0] DP_WAIT   = 3'd1;
  localparam logic [2:0] DP_LOAD   = 3'd2;
  localparam logic [2:0] DP_HEADER = 3'd3;
  localparam logic [2:0] DP_BODY   = 3'd4;
  localparam logic [2:0] DP_FLUSH  = 3'd5;

  logic [2:0]   dp_state;
  logic [4:0]   dp_stream;
  logic [2:0]   dp_row;
  logic [1:0]   dp_pos;
  logic [127:0] acc;
  logic         acc_valid;
  logic [3:0]   words_left;
  logic         final_one;
  logic [2:0]   final_lanes;
  logic [127:0] mem_rdata;

  logic         dp_mem;
  logic         dp_mem_write;
  logic [7:0]   dp_mem_addr;
  logic [127:0] dp_mem_wdata;
  logic         dp_stall;
  logic         dp_claim;

  // Descriptor decode for the header step
  logic [6:0]   h_type;
  logic [1:0]   h_pad;
  logic [2:0]   h_header_quads;
  logic         h_odd;
  logic [2:0]   h_final_lanes;
  logic [127:0] h_quads;

  assign h_type          = head_data[7:1];
  assign h_pad           = head_data[23:22];
  assign h_header_quads  = h_type == ACF_LIN ? 3'd3 : 3'd4;
  assign h_odd           = head_data[8] ^ h_header_quads[0];
  assign h_final_lanes   = {h_odd, 2'b00} - 3'(h_pad);
  assign h_quads         = {head_data[63:32], swap32(head_capture[31:0]),
                            swap32(head_capture[63:32]), head_data[31:22], 1'b1, head_data[20:0]};

  // Payload word, zeroed past the last payload byte
  logic         b_final;
  logic [63:0]  b_word;
  logic [2:0]   b_count;
  logic         b_full;

  assign b_final = words_left == 4'd1;
  assign b_count = b_final && final_one ? 3'd1 : 3'd2;
  assign b_full  = dp_pos == 2'd3 || (dp_pos == 2'd2 && b_count == 3'd2);

  always_comb begin
    b_word = head_data;
    if (b_final && final_lanes != 3'd0) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (lane >= 32'(final_lanes)) begin
          b_word[8*lane +: 8] = 8'd0;
        end
      end
    end
  end

  // Placement of the header or one payload word
  logic         placing;
  logic         place_final;
  logic [127:0] place_quads;
  logic [2:0]   place_count;
  logic [255:0] window;
  logic [2:0]   place_total;
  logic         place_full;

  assign placing     = dp_state == DP_HEADER || dp_state == DP_BODY;
  assign place_final = dp_state == DP_HEADER ? head_count == 4'd0 : b_final;
  assign place_quads = dp_state == DP_HEADER ? h_quads : {64'd0, b_word};
  assign place_count = dp_state == DP_HEADER ? h_header_quads : b_count;
  assign window      = place(acc, dp_pos, place_quads, place_count);
  assign place_total = {1'b0, dp_pos} + place_count;
  assign place_full  = place_total[2];

  logic [2:0] i_row;
  logic [1:0] i_pos;
  logic       i_reuse;
  logic       i_read;

  assign i_row   = head_fill[4:2];
  assign i_pos   = head_fill[1:0];
  assign i_reuse = acc_valid && dp_stream == head_stream && dp_row == i_row;
  assign i_read  = i_pos != 2'd0 && !i_reuse;

  always_comb begin
    dp_mem       = 1'b0;
    dp_mem_write = 1'b1;
    dp_mem_addr  = {dp_stream, dp_row};
    dp_mem_wdata = window[127:0];
    if (dp_state == DP_IDLE) begin
      dp_mem       = head_valid && !head_skip && i_read;
      dp_mem_write = 1'b0;
      dp_mem_addr  = {head_stream, i_row};
    end else if (placing) begin
      dp_mem = place_full || place_final;
    end else if (dp_state == DP_FLUSH) begin
      dp_mem       = 1'b1;
      dp_mem_wdata = acc;
    end
  end

  assign dp_stall = meta_valid && dp_mem;

  // The framer is refused the port in every header step, whether or not it
  // writes, so that its grant does not wait for the descriptor decode.
  always_comb begin
    case (dp_state)
      DP_IDLE:   dp_claim = head_valid && !head_skip && i_read;
      DP_HEADER: dp_claim = 1'b1;
      DP_BODY:   dp_claim = b_full || b_final;
      DP_FLUSH:  dp_claim = 1'b1;
      default:   dp_claim = 1'b0;
    endcase
  end

  always_comb begin
    pop        = 1'b0;
    free_words = 4'd0;
    if (!dp_stall) begin
      if (dp_state == DP_IDLE && head_valid && head_skip) begin
        pop        = 1'b1;
        free_words = head_count + 4'd1;
      end else if (dp_state == DP_HEADER) begin
        pop        = 1'b1;
        free_words = 4'd1;
      end else if (dp_state == DP_BODY) begin
        free_words = 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dp_state  <= DP_IDLE;
      acc_valid <= 1'b0;
    end else if (!dp_stall) begin
      case (dp_state)
        DP_IDLE: begin
          if (head_valid && !head_skip) begin
            dp_state <= i_read ? DP_WAIT : DP_HEADER;
          end
        end
        DP_WAIT: begin
          dp_state <= DP_LOAD;
        end
        DP_LOAD: begin
          dp_state <= DP_HEADER;
        end
        DP_FLUSH: begin
          dp_state <= DP_IDLE;
        end
        default: begin
          acc_valid <= 1'b1;
          if (place_final) begin
            dp_state <= place_full && place_total[1:0] != 2'd0 ? DP_FLUSH : DP_IDLE;
          end else begin
            dp_state <= DP_BODY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!dp_stall) begin
      case (dp_state)
        DP_IDLE: begin
          if (head_valid && !head_skip) begin
            dp_stream <= head_stream;
            dp_row    <= i_row;
            dp_pos    <= i_pos;
            if (i_pos == 2'd0) begin
              acc <= 128'd0;
            end
          end
        end
        DP_LOAD: begin
          acc <= mem_rdata;
        end
        DP_HEADER, DP_BODY: begin
          dp_pos <= place_total[1:0];
          if (place_full) begin
            acc    <= window[255:128];
            dp_row <= dp_row + 3'd1;
          end else begin
            acc <= window[127:0];
          end
          if (dp_state == DP_HEADER) begin
            words_left  <= head_count;
            final_one   <= h_odd;
            final_lanes <= h_final_lanes;
          end else begin
            words_left <= words_left - 4'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Streams with assembly work queued or under way
  always_comb begin
    pending = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_valid[i] && !queue_skip[i]) begin
        pending[queue_stream[i]] = 1'b1;
      end
    end
    if (dp_state != DP_IDLE) begin
      pending[dp_stream] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Assembly memory port
  // ---------------------------------------------------------------------------
  logic         mem_enable;
  logic         mem_write;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic         framer_read_issued;

  assign asm_read_grant = asm_read && !meta_valid && !dp_claim;

  // Header snapshots first, then the data path, then framer reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_enable         <= 1'b0;
      mem_write          <= 1'b0;
      framer_read_issued <= 1'b0;
      asm_read_valid     <= 1'b0;
    end else begin
      mem_enable         <= meta_valid || dp_mem || asm_read;
      mem_write          <= meta_valid || (dp_mem && dp_mem_write);
      framer_read_issued <= asm_read_grant;
      asm_read_valid     <= framer_read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (meta_valid) begin
      mem_addr  <= meta_addr;
      mem_wdata <= meta_data;
    end else if (dp_mem) begin
      mem_addr  <= dp_mem_addr;
      mem_wdata <= dp_mem_wdata;
    end else begin
      mem_addr  <= asm_read_addr;
    end
  end

  sram_256x128 u_tx_asm_mem (
    .clk   (clk),
    .enable(mem_enable),
    .write (mem_write),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  assign asm_read_data = mem_rdata;

  // ---------------------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------------------
  logic [2:0] drops_waiting;
  logic [3:0] drops_total;

  assign drops_total = {1'b0, drops_waiting} + 4'(drop_now) + 4'(ingress_drop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_accepted <= 1'b0;
      event_dropped  <= 1'b0;
      event_frames   <= 2'd0;
      event_timeout  <= 1'b0;
      drops_waiting  <= 3'd0;
    end else begin
      event_accepted <= accept_now;
      event_dropped  <= drops_total != 4'd0;
      event_frames   <= close_frame ? (e_port ? 2'b10 : 2'b01) : 2'b00;
      event_timeout  <= timeout_now;
      drops_waiting  <= drops_total == 4'd0 ? 3'd0
                      : drops_total > 4'd7 ? 3'd7 : 3'(drops_total - 4'd1);
    end
  end

endmodule
