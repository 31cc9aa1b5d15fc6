// =============================================================================
// unpacker.sv : ACF messages of a released frame to hub messages
// =============================================================================

module unpacker
  import acf_pkg::*;
#(
  parameter int NUM_CHANNELS = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      front_valid,
  input  logic [SLOT_BITS-1:0]      front_slot,
  input  logic                      release_go,
  output logic                      release_start,
  output logic                      idle,
  output logic                      done_valid,
  output logic [SLOT_BITS-1:0]      done_slot,

  output logic                      bank_rd_valid,
  output logic [SLOT_BITS-1:0]      bank_rd_slot,
  output logic [2:0]                bank_rd_row,
  input  logic [127:0]              bank_rd_data,

  input  logic [NUM_CHANNELS*5-1:0] queue_level,
  output logic [NUM_CHANNELS-1:0]   push,
  output logic [63:0]               push_data,
  output logic [7:0]                push_keep,
  output logic                      push_first,
  output logic                      push_last,

  output logic                      drop_valid,
  output logic [CHANNEL_BITS-1:0]   drop_channel,
  output logic                      bad_message
);

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------
  localparam logic [1:0] HEAD = 2'd0;
  localparam logic [1:0] DESC = 2'd1;
  localparam logic [1:0] PAY  = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  localparam logic [5:0] FIRST_MESSAGE = 6'(HEADER_BYTES / 4);

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic                    busy;
  // Kept in its written encoding, as the flow synthesizes it without
  // state machine recoding
  (* fsm_encoding = "none" *)
  logic [1:0]              phase;
  logic [SLOT_BITS-1:0]    fetch_slot;
  logic                    fetch_on;
  logic [3:0]              fetch_row;
  logic [2:0]              last_row;
  logic                    arriving;
  logic [2:0]              count;
  logic [2:0]              base;
  logic [127:0]            rows [4];

  logic [5:0]              quadlet;
  logic [7:0]              frame_end;
  logic [5:0]              message_end;
  logic [CHANNEL_BITS-1:0] channel;
  logic [3:0]              words;
  logic [3:0]              payload_left;
  logic [2:0]              tail_bytes;
  logic [63:0]             descriptor;

  // ---------------------------------------------------------------------------
  // Quadlet window over the two oldest rows
  // ---------------------------------------------------------------------------
  logic [255:0] window;
  logic [31:0]  quad0;
  logic [31:0]  quad1;
  logic [31:0]  quad3;

  assign window = {rows[1], rows[0]};

  always_comb begin
    case (quadlet[1:0])
      2'd0:    begin quad0 = window[31:0];   quad1 = window[63:32];  quad3 = window[127:96];  end
      2'd1:    begin quad0 = window[63:32];  quad1 = window[95:64];  quad3 = window[159:128]; end
      2'd2:    begin quad0 = window[95:64];  quad1 = window[127:96]; quad3 = window[191:160]; end
      default: begin quad0 = window[127:96]; quad1 = window[159:128]; quad3 = window[223:192]; end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Row availability
  // ---------------------------------------------------------------------------
  logic [2:0] in_flight;
  logic       have_row0;
  logic       have_row1;
  logic       soon_row2;
  logic       head_ready;
  logic       word_ready;
  logic       aligned;

  assign in_flight  = count + {2'd0, arriving} + {2'd0, bank_rd_valid};
  assign have_row0  = count != 3'd0;
  assign have_row1  = count > 3'd1 || {1'b0, base} + 4'd1 > {1'b0, last_row};
  assign soon_row2  = in_flight > 3'd2 || {1'b0, base} + 4'd2 > {1'b0, last_row};
  assign head_ready = have_row0 && have_row1 && soon_row2;
  assign word_ready = have_row0 && (quadlet[1:0] != 2'd3 || have_row1);
  assign aligned    = quadlet[5:2] == {1'b0, base};

  // ---------------------------------------------------------------------------
  // Message header decode
  // ---------------------------------------------------------------------------
  logic [7:0]              sdl_end;
  logic [6:0]              msg_type;
  logic [8:0]              msg_length;
  logic [1:0]              msg_pad;
  logic                    type_lin;
  logic                    type_known;
  logic [CHANNEL_BITS-1:0] msg_channel;
  logic [11:0]             msg_limit;
  logic [11:0]             payload_bytes;
  logic [3:0]              msg_payload_words;
  logic                    frame_over;
  logic                    msg_over;
  logic                    msg_bad;

  // Frame end in bytes from stream_data_length, bounded by the slot
  always_comb begin
    logic [16:0] sum;
    sum     = 17'(HEADER_BYTES) + {1'b0, window[39:32], window[47:40]};
    sdl_end = sum > 17'(FRAME_MAX_BYTES) ? 8'(FRAME_MAX_BYTES) : sum[7:0];
  end


  assign msg_type    = quad0[7:1];
  assign msg_length  = {quad0[0], quad0[15:8]};
  assign msg_pad     = quad0[23:22];
  assign type_lin    = msg_type == ACF_LIN;
  assign type_known  = msg_type == ACF_LIN || msg_type == ACF_CAN || msg_type == ACF_FLEXRAY;
  assign msg_channel = msg_type == ACF_CAN ? quad0[28:24] : quad0[20:16];

  assign msg_limit         = {4'd0, quadlet, 2'b00} + {1'b0, msg_length, 2'b00};
  assign payload_bytes     = {1'b0, msg_length, 2'b00} - (type_lin ? 12'd12 : 12'd16) - {10'd0, msg_pad};
  assign msg_payload_words = 4'((payload_bytes + 12'd7) >> 3);

  assign frame_over = busy ? {quadlet, 2'b00} >= frame_end : {window[39:32], window[47:40]} == 16'd0;
  assign msg_over   = msg_length == 9'd0 || msg_limit > {4'd0, busy ? frame_end : sdl_end};
  assign msg_bad    = !type_known || {3'd0, msg_channel} >= 8'(NUM_CHANNELS) || payload_bytes[11];

  // ---------------------------------------------------------------------------
  // Room in the channel queue
  // ---------------------------------------------------------------------------
  logic [4:0] level;
  logic       room;

  assign level = queue_level[channel*5 +: 5];
  assign room  = {1'b0, level} + {2'b00, words} <= 6'(EGRESS_DEPTH);

  // ---------------------------------------------------------------------------
  // Payload word, lanes past the message cleared
  // ---------------------------------------------------------------------------
  logic       word_last;
  logic [7:0] last_keep;
  logic [7:0] word_keep;
  logic [63:0] word_data;

  assign word_last = payload_left == 4'd1;
  assign last_keep = tail_bytes == 3'd0 ? 8'hFF : 8'((9'd1 << tail_bytes) - 9'd1);
  assign word_keep = word_last ? last_keep : 8'hFF;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      word_data[8*lane +: 8] = word_keep[lane] ? (lane < 4 ? quad0[8*lane +: 8] : quad1[8*(lane-4) +: 8]) : 8'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------
  logic       start;
  logic       head_step;
  logic       flush;
  logic       shift;
  logic       discard_arrival;
  logic [5:0] quadlet_next;
  logic [1:0] phase_next;
  logic       push_now;
  logic       drop_now;
  logic       bad_now;
  logic       finish;

  assign start     = !busy && release_go && fetch_on && fetch_slot == front_slot && head_ready;
  assign head_step = !frame_over && (start || (busy && phase == HEAD && aligned && head_ready));

  always_comb begin
    quadlet_next    = quadlet;
    phase_next      = phase;
    push_now        = 1'b0;
    drop_now        = 1'b0;
    bad_now         = 1'b0;
    finish          = 1'b0;
    push_data       = descriptor;
    push_keep       = {4'd0, words};
    push_first      = 1'b1;
    push_last       = payload_left == 4'd0;

    if (head_step) begin
      if (msg_over) begin
        bad_now = 1'b1;
        finish  = 1'b1;
      end else if (msg_bad) begin
        bad_now      = 1'b1;
        quadlet_next = quadlet + msg_length[5:0];
      end else begin
        quadlet_next = quadlet + (type_lin ? 6'd3 : 6'd4);
        phase_next   = DESC;
      end
    end else if (start) begin
      finish = 1'b1;
    end else if (busy) begin
      case (phase)
        HEAD: begin
          if (frame_over) begin
            finish = 1'b1;
          end
        end

        // The descriptor keep field carries the word count into the queue
        DESC: begin
          if (room) begin
            push_now = 1'b1;
            if (payload_left == 4'd0) begin
              quadlet_next = message_end;
              phase_next   = HEAD;
            end else begin
              phase_next = PAY;
            end
          end else begin
            drop_now     = 1'b1;
            quadlet_next = message_end;
            phase_next   = HEAD;
          end
        end

        PAY: begin
          push_data  = word_data;
          push_keep  = word_keep;
          push_first = 1'b0;
          push_last  = word_last;
          if (word_ready) begin
            push_now     = 1'b1;
            quadlet_next = word_last ? message_end : quadlet + 6'd2;
            if (word_last) begin
              phase_next = HEAD;
            end
          end
        end

        default: begin
          phase_next = HEAD;
        end
      endcase
    end

    if (finish) begin
      phase_next = DONE;
    end
  end

  // A finished frame and a changed front both restart the fetch at row 1
  // of the front slot, so that its first rows are ready before it is due.
  assign flush = (busy && phase == DONE)
                 || (!busy && (!front_valid || !fetch_on || front_slot != fetch_slot));

  // A row leaves the window once the pointer has passed it. The target is
  // taken from registers only, never from the header being decoded or from
  // the room check, so a header step or a drop realigns one cycle later.
  logic [5:0] shift_target;

  always_comb begin
    shift_target = quadlet;
    if (busy && phase == DESC && payload_left == 4'd0) begin
      shift_target = message_end;
    end else if (busy && phase == PAY && word_ready) begin
      shift_target = word_last ? message_end : quadlet + 6'd2;
    end
  end

  always_comb begin
    shift           = 1'b0;
    discard_arrival = 1'b0;
    if (busy && phase != DONE) begin
      if (shift_target[5:2] != {1'b0, base}) begin
        if (have_row0) begin
          shift = 1'b1;
        end else if (arriving && phase == HEAD) begin
          discard_arrival = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row fetch
  // ---------------------------------------------------------------------------
  logic fetch_now;

  assign fetch_now = fetch_on && !flush && in_flight < 3'd4 && fetch_row <= {1'b0, last_row};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_on      <= 1'b0;
      bank_rd_valid <= 1'b0;
      arriving      <= 1'b0;
    end else begin
      arriving      <= bank_rd_valid && !flush;
      bank_rd_valid <= fetch_now || (flush && front_valid);
      if (flush) begin
        fetch_on <= front_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      fetch_slot  <= front_slot;
      bank_rd_slot <= front_slot;
      bank_rd_row <= 3'd1;
      fetch_row   <= 4'd2;
    end else if (fetch_now) begin
      bank_rd_slot <= fetch_slot;
      bank_rd_row <= fetch_row[2:0];
      fetch_row   <= fetch_row + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Row buffer
  // ---------------------------------------------------------------------------
  logic       store;
  logic [2:0] store_index;

  assign store       = arriving && !flush && !discard_arrival;
  assign store_index = count - {2'd0, shift};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (store && store_index == 3'(i)) begin
        rows[i] <= bank_rd_data;
      end else if (shift && i < 3) begin
        rows[i] <= rows[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      base  <= 3'd1;
    end else if (flush) begin
      count <= 3'd0;
      base  <= 3'd1;
    end else begin
      count <= count - {2'd0, shift} + {2'd0, store};
      if (shift || discard_arrival) begin
        base <= base + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame and message state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      phase    <= HEAD;
      quadlet  <= FIRST_MESSAGE;
      last_row <= 3'd7;
    end else begin
      if (start) begin
        busy      <= 1'b1;
        last_row  <= 3'((sdl_end - 8'd1) >> 4);
      end else if (flush) begin
        busy     <= 1'b0;
        last_row <= 3'd7;
      end
      phase   <= flush ? HEAD : phase_next;
      quadlet <= flush ? FIRST_MESSAGE : quadlet_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      frame_end <= sdl_end;
    end
    if (head_step) begin
      channel      <= msg_channel;
      words        <= msg_payload_words + 4'd1;
      payload_left <= msg_payload_words;
      tail_bytes   <= payload_bytes[2:0];
      message_end  <= quadlet + msg_length[5:0];
      descriptor   <= {type_lin ? 32'd0 : quad3, quad0};
    end else if (push_now && phase == PAY) begin
      payload_left <= payload_left - 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign release_start = start;
  assign idle          = !busy;
  assign push          = push_now ? NUM_CHANNELS'(1) << channel : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid  <= 1'b0;
      drop_valid  <= 1'b0;
      bad_message <= 1'b0;
    end else begin
      done_valid  <= busy && phase == DONE;
      drop_valid  <= drop_now;
      bad_message <= bad_now;
    end
  end

  always_ff @(posedge clk) begin
    done_slot    <= fetch_slot;
    drop_channel <= channel;
  end

endmodule
