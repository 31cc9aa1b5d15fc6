// =============================================================================
// tx_framer.sv : closed frames from assembly memory to transmit FIFOs
// =============================================================================

module tx_framer
  import acf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [23:0]             tx_stall_limit,

  // Closed frames
  input  logic [TX_STREAMS-1:0]   frame_ready,
  input  logic [TX_STREAMS-1:0]   frame_port,
  input  logic [TX_STREAMS*5-1:0] frame_fill,
  output logic [TX_STREAMS-1:0]   drain_clear,

  // Assembly memory reads
  output logic                    asm_read,
  output logic [7:0]              asm_read_addr,
  input  logic                    asm_read_grant,
  input  logic [127:0]            asm_read_data,
  input  logic                    asm_read_valid,

  // Transmit FIFO write sides
  output logic [1:0]              fifo_write,
  output logic [63:0]             fifo_data,
  output logic                    fifo_last,
  output logic                    fifo_half,
  output logic [4:0]              fifo_user,
  input  logic [1:0]              fifo_open,
  input  logic [5:0]              fifo0_free,
  input  logic [5:0]              fifo1_free,
  input  logic [1:0]              fifo_in_reset,
  input  logic [3:0]              fifo0_flushed,
  input  logic [3:0]              fifo1_flushed,

  // Status and counter events
  output logic [1:0]              tx_stalled,
  output logic                    event_stall_discard,
  output logic                    event_flushed
);

  localparam logic [5:0] MAX_FRAME_WORDS = 6'(FRAME_MAX_BYTES / 8);
  localparam logic [2:0] META_ROW        = 3'd7;

  function automatic logic [4:0] first_set(input logic [31:0] mask);
    first_set = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (mask[i]) begin
        first_set = 5'(i);
      end
    end
  endfunction

  function automatic logic [4:0] words_of(input logic [4:0] fill);
    words_of = 5'd3 + 5'((6'(fill) + 6'd1) >> 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Waiting frame of each port
  // ---------------------------------------------------------------------------
  logic [1:0]  head_valid;
  logic [4:0]  head_stream [2];
  logic [4:0]  head_fill   [2];
  logic [4:0]  head_words  [2];
  logic [4:0]  pick_ptr    [2];
  logic [5:0]  free        [2];
  logic [23:0] stall_count [2];
  logic [1:0]  room;
  logic [1:0]  whole_room;
  logic [1:0]  blocked;
  logic [1:0]  discard_want;
  logic [1:0]  start_want;

  logic        engine_busy;
  logic        engine_port;
  logic        discard_turn;
  logic        start_turn;
  logic [1:0]  discard;
  logic [1:0]  start;
  logic [1:0]  finish;

  assign free[0] = fifo0_free;
  assign free[1] = fifo1_free;

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [31:0] candidates;
    logic [31:0] window;
    logic [4:0]  chosen;
    logic        copying;

    assign candidates = frame_ready & (p == 1 ? frame_port : ~frame_port);
    assign window     = 32'({candidates, candidates} >> pick_ptr[p]);
    assign chosen     = pick_ptr[p] + first_set(window);
    assign copying    = engine_busy && engine_port == p;

    assign room[p]         = fifo_open[p] && free[p] >= {1'b0, head_words[p]};
    assign whole_room[p]   = fifo_open[p] && free[p] >= MAX_FRAME_WORDS;
    assign blocked[p]      = head_valid[p] && !copying && !room[p];
    assign discard_want[p] = head_valid[p] && !copying && (fifo_in_reset[p] || tx_stalled[p]);
    assign start_want[p]   = head_valid[p] && !engine_busy && room[p]
                          && !fifo_in_reset[p] && !tx_stalled[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[p] <= 1'b0;
        pick_ptr[p]   <= 5'd0;
      end else if (!head_valid[p]) begin
        if (|candidates) begin
          head_valid[p] <= 1'b1;
          pick_ptr[p]   <= chosen + 5'd1;
        end
      end else if (discard[p] || finish[p]) begin
        head_valid[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!head_valid[p]) begin
        head_stream[p] <= chosen;
      end
    end

    // The length of a closed frame holds until it is drained
    assign head_fill[p]  = frame_fill[5*head_stream[p] +: 5];
    assign head_words[p] = words_of(head_fill[p]);

    // Stall rule: no room for the waiting frame for the limit in cycles
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stall_count[p] <= 24'd0;
        tx_stalled[p]  <= 1'b0;
      end else begin
        if (!blocked[p]) begin
          stall_count[p] <= 24'd0;
        end else if (stall_count[p] != {24{1'b1}}) begin
          stall_count[p] <= stall_count[p] + 24'd1;
        end
        if (tx_stalled[p]) begin
          tx_stalled[p] <= !whole_room[p];
        end else begin
          tx_stalled[p] <= blocked[p] && {1'b0, stall_count[p]} + 25'd1 >= {1'b0, tx_stall_limit};
        end
      end
    end
  end

  // One discard and one start per cycle, ports taking turns
  assign discard[0] = discard_want[0] && (!discard_want[1] || !discard_turn);
  assign discard[1] = discard_want[1] && (!discard_want[0] || discard_turn);
  assign start[0]   = start_want[0] && (!start_want[1] || !start_turn);
  assign start[1]   = start_want[1] && (!start_want[0] || start_turn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_turn <= 1'b0;
      start_turn   <= 1'b0;
    end else begin
      if (|discard) begin
        discard_turn <= discard[0];
      end
      if (|start) begin
        start_turn <= start[0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Copy engine
  // ---------------------------------------------------------------------------
  logic [4:0]   engine_stream;
  logic [4:0]   engine_fill;
  logic [4:0]   words_total;
  logic [4:0]   words_done;
  logic [3:0]   rows_left;
  logic [2:0]   next_row;
  logic         outstanding;
  logic         outstanding_meta;
  logic [127:0] row_buffer;
  logic         buffer_meta;
  logic [1:0]   buffer_left;
  logic [1:0]   buffer_pos;
  logic         aborting;
  logic         engine_open;
  logic         write_word;
  logic         last_word;
  logic [1:0]   arriving_words;
  logic [63:0]  length_word;
  logic [7:0]   length_bytes;

  assign engine_open   = fifo_open[engine_port];
  assign length_bytes  = {1'b0, engine_fill, 2'b00};
  assign length_word   = {16'd0, length_bytes, 8'd0, 32'd0};
  assign write_word    = engine_busy && !aborting && engine_open && buffer_left != 2'd0;
  assign last_word     = words_done == words_total - 5'd1;

  // Words of the data row now arriving, the last row holding one or two
  assign arriving_words = rows_left == 4'd0 && words_total[0] == 1'b0 ? 2'd1 : 2'd2;

  // A new read is issued only when its row cannot land in the buffer before
  // the words already there have been written.
  assign asm_read      = engine_busy && !aborting && rows_left != 4'd0
                      && (!outstanding
                       || (asm_read_valid && !outstanding_meta && arriving_words == 2'd2));
  assign asm_read_addr = {engine_stream, next_row};

  always_comb begin
    fifo_data = row_buffer[63:0];
    if (buffer_meta && buffer_pos == 2'd2) begin
      fifo_data = length_word;
    end else if (buffer_pos[0]) begin
      fifo_data = row_buffer[127:64];
    end
  end

  assign fifo_write[0] = write_word && engine_port == 1'b0;
  assign fifo_write[1] = write_word && engine_port == 1'b1;
  assign fifo_last     = last_word;
  assign fifo_half     = last_word && engine_fill[0];
  assign fifo_user     = engine_stream;

  assign finish[0] = engine_busy && engine_port == 1'b0
                  && ((write_word && last_word) || (aborting && !outstanding));
  assign finish[1] = engine_busy && engine_port == 1'b1
                  && ((write_word && last_word) || (aborting && !outstanding));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      outstanding <= 1'b0;
      buffer_left <= 2'd0;
      aborting    <= 1'b0;
    end else if (!engine_busy) begin
      if (|start) begin
        engine_busy <= 1'b1;
        aborting    <= 1'b0;
        buffer_left <= 2'd0;
      end
    end else begin
      if (asm_read && asm_read_grant) begin
        outstanding <= 1'b1;
      end else if (asm_read_valid) begin
        outstanding <= 1'b0;
      end

      if (asm_read_valid) begin
        buffer_left <= outstanding_meta ? 2'd3 : arriving_words;
      end else if (write_word) begin
        buffer_left <= buffer_left - 2'd1;
      end

      if (!engine_open) begin
        aborting <= 1'b1;
      end
      if (|finish) begin
        engine_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!engine_busy) begin
      engine_port   <= start[1];
      engine_stream <= start[1] ? head_stream[1] : head_stream[0];
      engine_fill   <= start[1] ? head_fill[1] : head_fill[0];
      words_total   <= start[1] ? head_words[1] : head_words[0];
      words_done    <= 5'd0;
      next_row      <= META_ROW;
      rows_left     <= 4'((6'(start[1] ? head_fill[1] : head_fill[0]) + 6'd3) >> 2) + 4'd1;
    end else begin
      if (asm_read && asm_read_grant) begin
        outstanding_meta <= next_row == META_ROW;
        next_row         <= next_row == META_ROW ? 3'd0 : next_row + 3'd1;
        rows_left        <= rows_left - 4'd1;
      end
      if (asm_read_valid) begin
        row_buffer  <= asm_read_data;
        buffer_meta <= outstanding_meta;
        buffer_pos  <= 2'd0;
      end else if (write_word) begin
        buffer_pos <= buffer_pos + 2'd1;
      end
      if (write_word) begin
        words_done <= words_done + 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drained streams
  // ---------------------------------------------------------------------------
  always_comb begin
    drain_clear = '0;
    for (int p = 0; p < 2; p++) begin
      if (discard[p] || finish[p]) begin
        drain_clear[head_stream[p]] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------------------
  logic [5:0] flushed_waiting;
  logic [5:0] flushed_total;
  logic       discard_flushed;
  logic       discard_stalled;
  logic       abort_done;

  assign discard_flushed = (discard[0] && fifo_in_reset[0]) || (discard[1] && fifo_in_reset[1]);
  assign discard_stalled = |discard && !discard_flushed;
  assign abort_done      = engine_busy && aborting && !outstanding;
  assign flushed_total   = flushed_waiting + 6'(fifo0_flushed) + 6'(fifo1_flushed)
                         + 6'(discard_flushed) + 6'(abort_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushed_waiting     <= 6'd0;
      event_flushed       <= 1'b0;
      event_stall_discard <= 1'b0;
    end else begin
      event_flushed       <= flushed_total != 6'd0;
      event_stall_discard <= discard_stalled;
      flushed_waiting     <= flushed_total == 6'd0 ? 6'd0 : flushed_total - 6'd1;
    end
  end

endmodule
