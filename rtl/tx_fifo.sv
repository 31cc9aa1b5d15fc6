// =============================================================================
// tx_fifo.sv : whole-frame transmit FIFO, core clock to clk_tx
// =============================================================================

module tx_fifo
  import acf_pkg::*;
(
  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        tx_reset_seen_n,
  input  logic        write,
  input  logic [63:0] write_data,
  input  logic        write_last,
  input  logic        write_half,
  input  logic [4:0]  write_user,
  output logic        write_open,
  output logic [5:0]  free_words,
  output logic        tx_in_reset,
  output logic [3:0]  flushed_frames,

  // Transmit side
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  output logic [63:0] tx_tdata,
  output logic [7:0]  tx_tkeep,
  output logic        tx_tlast,
  output logic [4:0]  tx_tuser,
  output logic        tx_tvalid,
  input  logic        tx_tready
);

  localparam int DEPTH     = 32;
  localparam int WORD_BITS = 71;
  localparam int LAST_BIT  = 64;
  localparam int HALF_BIT  = 65;

  function automatic logic [5:0] gray6(input logic [5:0] value);
    gray6 = value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] gray4(input logic [3:0] value);
    gray4 = value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] binary6(input logic [5:0] gray);
    for (int i = 5; i >= 0; i--) begin
      binary6[i] = ^(gray >> i);
    end
  endfunction

  function automatic logic [3:0] binary4(input logic [3:0] gray);
    for (int i = 3; i >= 0; i--) begin
      binary4[i] = ^(gray >> i);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------
  logic       close_request;
  logic       read_flushed;
  logic [3:0] frames_written_gray;
  logic [5:0] read_gray;
  logic [3:0] sent_gray;

  logic       flushed_seen;
  logic [5:0] read_gray_seen;
  logic [3:0] sent_gray_seen;
  logic       close_seen;
  logic [3:0] frames_gray_seen;

  sync_bit #(.WIDTH(1)) u_sync_flushed (
    .clk (clk),
    .d   (read_flushed),
    .q   (flushed_seen)
  );

  sync_bit #(.WIDTH(6)) u_sync_read_ptr (
    .clk (clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  sync_bit #(.WIDTH(4)) u_sync_sent (
    .clk (clk),
    .d   (sent_gray),
    .q   (sent_gray_seen)
  );

  sync_bit #(.WIDTH(1)) u_sync_close (
    .clk (clk_tx),
    .d   (close_request),
    .q   (close_seen)
  );

  sync_bit #(.WIDTH(4)) u_sync_frames (
    .clk (clk_tx),
    .d   (frames_written_gray),
    .q   (frames_gray_seen)
  );

  // ---------------------------------------------------------------------------
  // Core side state
  // ---------------------------------------------------------------------------
  localparam logic [1:0] CORE_CLOSED  = 2'd0;
  localparam logic [1:0] CORE_OPENING = 2'd1;
  localparam logic [1:0] CORE_OPEN    = 2'd2;
  localparam logic [1:0] CORE_SETTLE  = 2'd3;

  // Kept in its written encoding, as the flow synthesizes it without

  // state machine recoding

  (* fsm_encoding = "none" *)

  logic [1:0] core_state;
  logic [5:0] write_ptr;
  logic [3:0] frames_written;
  logic [5:0] read_ptr_seen;
  logic [3:0] sent_seen;
  logic       accept;

  assign tx_in_reset   = !tx_reset_seen_n;
  assign write_open    = core_state == CORE_OPEN;
  assign accept        = write && write_open;
  assign read_ptr_seen = binary6(read_gray_seen);
  assign sent_seen     = binary4(sent_gray_seen);
  assign free_words    = write_open ? 6'd32 - (write_ptr - read_ptr_seen) : 6'd0;

  // The count of lost frames is taken when the flushed level of the reset
  // read side is seen. That level rises one clk_tx cycle after the last
  // accepted word, and sent_gray clears one cycle after it rises.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state     <= CORE_CLOSED;
      close_request  <= 1'b1;
      flushed_frames <= 4'd0;
    end else begin
      flushed_frames <= 4'd0;
      case (core_state)
        CORE_CLOSED: begin
          if (flushed_seen) begin
            core_state    <= CORE_OPENING;
            close_request <= 1'b0;
          end
        end
        CORE_OPENING: begin
          if (!flushed_seen) begin
            core_state <= CORE_OPEN;
          end
        end
        CORE_OPEN: begin
          if (tx_in_reset) begin
            core_state <= CORE_SETTLE;
          end
        end
        default: begin
          if (flushed_seen) begin
            flushed_frames <= frames_written - sent_seen;
            core_state     <= CORE_CLOSED;
            close_request  <= 1'b1;
          end
        end
      endcase
    end
  end

  // Pointers clear only while opening. The read side is then flushed and
  // leaves that state only once it sees the cleared frame count, so the jump
  // needs no order against close_request.
  always_ff @(posedge clk) begin
    if (core_state == CORE_OPENING) begin
      write_ptr           <= 6'd0;
      frames_written      <= 4'd0;
      frames_written_gray <= 4'd0;
    end else if (accept) begin
      write_ptr <= write_ptr + 6'd1;
      if (write_last) begin
        frames_written      <= frames_written + 4'd1;
        frames_written_gray <= gray4(frames_written + 4'd1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Storage, one clock gate per entry
  // ---------------------------------------------------------------------------
  wire [DEPTH-1:0][WORD_BITS-1:0] storage;
  logic [WORD_BITS-1:0] write_word;

  assign write_word = {write_user, write_half, write_last, write_data};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic                 entry_write;
    logic [WORD_BITS-1:0] entry;

    assign entry_write = accept && write_ptr[4:0] == i;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_word;
    end

    assign storage[i] = entry;
  end

  // ---------------------------------------------------------------------------
  // Transmit side
  // ---------------------------------------------------------------------------
  logic [5:0]           read_ptr;
  logic [3:0]           taken;
  logic [3:0]           taken_gray;
  logic [3:0]           sent;
  logic                 in_frame;
  logic [WORD_BITS-1:0] read_word;
  logic                 output_free;
  logic                 frame_waiting;
  logic                 start_frame;
  logic                 load;
  logic                 sent_last;

  assign read_word     = storage[read_ptr[4:0]];
  assign output_free   = !tx_tvalid || tx_tready;
  assign frame_waiting = taken_gray != frames_gray_seen;
  assign start_frame   = !read_flushed && !in_frame && !close_seen && frame_waiting;
  assign load          = rst_tx_n && output_free && (in_frame || start_frame);
  assign sent_last     = tx_tvalid && tx_tready && tx_tlast;

  // Flush after a core reset once the frame in progress has been accepted.
  // In reset the flushed level rises one cycle after a word held on the port
  // at the reset edge, so a last word accepted there is in sent_gray first.
  always_ff @(posedge clk_tx) begin
    if (!rst_tx_n) begin
      read_flushed <= !tx_tvalid;
      in_frame     <= 1'b0;
      tx_tvalid    <= 1'b0;
      tx_tlast     <= 1'b0;
      tx_tkeep     <= 8'd0;
      tx_tuser     <= 5'd0;
    end else begin
      if (load) begin
        in_frame  <= !read_word[LAST_BIT];
        tx_tvalid <= 1'b1;
        tx_tlast  <= read_word[LAST_BIT];
        tx_tkeep  <= read_word[HALF_BIT] ? 8'h0F : 8'hFF;
        tx_tuser  <= read_word[70:66];
      end else if (tx_tready) begin
        tx_tvalid <= 1'b0;
      end

      if (read_flushed) begin
        if (!close_seen && !frame_waiting) begin
          read_flushed <= 1'b0;
        end
      end else if (close_seen && !in_frame && !tx_tvalid) begin
        read_flushed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_tx) begin
    if (load) begin
      tx_tdata <= read_word[63:0];
    end
  end

  // Pointers clear one cycle after read_flushed rises
  always_ff @(posedge clk_tx) begin
    if (read_flushed) begin
      read_ptr   <= 6'd0;
      read_gray  <= 6'd0;
      taken      <= 4'd0;
      taken_gray <= 4'd0;
      sent       <= 4'd0;
      sent_gray  <= 4'd0;
    end else begin
      if (load) begin
        read_ptr  <= read_ptr + 6'd1;
        read_gray <= gray6(read_ptr + 6'd1);
        if (read_word[LAST_BIT]) begin
          taken      <= taken + 4'd1;
          taken_gray <= gray4(taken + 4'd1);
        end
      end
      if (sent_last) begin
        sent      <= sent + 4'd1;
        sent_gray <= gray4(sent + 4'd1);
      end
    end
  end

endmodule
