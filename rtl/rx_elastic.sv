// =============================================================================
// rx_elastic.sv : receive elastic buffer, port clock to core clock
// =============================================================================

module rx_elastic (
  // Port side
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic [63:0] rx_tdata,
  input  logic [7:0]  rx_tkeep,
  input  logic        rx_tlast,
  input  logic        rx_tvalid,
  output logic        rx_tready,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  output logic        out_valid,
  output logic        out_cut,
  output logic [72:0] out_word,
  input  logic        out_ready
);

  import acf_pkg::*;

  localparam int DEPTH     = 8;
  localparam int ADDR_BITS = 3;
  localparam int PTR_BITS  = ADDR_BITS + 1;
  localparam int WORD_BITS = 73;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] value);
    logic [PTR_BITS-1:0] result;
    result[PTR_BITS-1] = value[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    from_gray = result;
  endfunction

  // ===========================================================================
  // Write side, clk_rx
  // ===========================================================================

  // Port registers
  logic [63:0] port_data;
  logic [7:0]  port_keep;
  logic        port_last;
  logic        port_valid;

  always_ff @(posedge clk_rx) begin
    port_data  <= rx_tdata;
    port_keep  <= rx_tkeep;
    port_last  <= rx_tlast;
    port_valid <= rx_tvalid;
  end

  // Handshake levels from the core side
  logic                flush_request;
  logic                flush_seen;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] read_gray_seen;

  sync_bit u_sync_flush (
    .clk (clk_rx),
    .d   (flush_request),
    .q   (flush_seen)
  );

  sync_bit #(.WIDTH(PTR_BITS)) u_sync_read_ptr (
    .clk (clk_rx),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  // Write control
  logic                ready_seen;
  logic                in_reset;
  logic                in_frame;
  logic                discard;
  logic                writer_down;
  logic                flush_ack;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] write_gray;
  logic                accepted;
  logic                write_open;
  logic                store;
  logic                in_frame_next;
  logic [PTR_BITS-1:0] fill;

  assign accepted      = port_valid && ready_seen;
  assign write_open    = !writer_down && !flush_ack && !flush_seen;
  assign store         = accepted && write_open && !discard;
  assign in_frame_next = accepted ? !port_last : in_frame;
  assign fill          = write_ptr - from_gray(read_gray_seen);

  // tready falls at the first edge of a port reset, and the word taken at
  // that edge is still stored. The rest of the write side therefore resets
  // one cycle later, from in_reset.
  always_ff @(posedge clk_rx) begin
    ready_seen <= rx_tready;
    in_reset   <= !rst_rx_n;
  end

  always_ff @(posedge clk_rx) begin
    if (!rst_rx_n) begin
      rx_tready <= 1'b0;
    end else begin
      rx_tready <= write_open && ({1'b0, fill} + 6'(accepted) + 6'(rx_tready) <= 6'(DEPTH - 1));
    end
  end

  // Frame tracking, drops the rest of a frame cut by a core flush
  always_ff @(posedge clk_rx) begin
    if (in_reset) begin
      in_frame <= 1'b0;
      discard  <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      if (!write_open) begin
        discard <= in_frame_next;
      end else if (accepted && port_last) begin
        discard <= 1'b0;
      end
    end
  end

  // The pointer is cleared only while the core side asks for a flush,
  // because after a port reset the core side drains up to it.
  always_ff @(posedge clk_rx) begin
    if (store) begin
      write_ptr <= write_ptr + 1'b1;
    end else if (flush_seen) begin
      write_ptr <= '0;
    end
    write_gray <= to_gray(store ? write_ptr + 1'b1 : (flush_seen ? '0 : write_ptr));
  end

  // Flush handshake, write side
  always_ff @(posedge clk_rx) begin
    if (in_reset) begin
      writer_down <= 1'b1;
      flush_ack   <= 1'b0;
    end else if (flush_seen) begin
      writer_down <= 1'b0;
      flush_ack   <= !writer_down && (write_ptr == '0);
    end else begin
      flush_ack   <= 1'b0;
    end
  end

  // Storage, one clock gate per entry
  logic [DEPTH*WORD_BITS-1:0] storage;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic [WORD_BITS-1:0] entry_word;

    clock_gate u_gate (
      .clk         (clk_rx),
      .enable      (store && (write_ptr[ADDR_BITS-1:0] == ADDR_BITS'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {port_last, port_keep, port_data};
    end

    assign storage[WORD_BITS*i +: WORD_BITS] = entry_word;
  end

  // ===========================================================================
  // Read side, clk
  // ===========================================================================

  // Handshake levels from the write side
  logic                down_seen;
  logic                ack_seen;
  logic [PTR_BITS-1:0] write_gray_seen;

  sync_bit #(.WIDTH(2)) u_sync_levels (
    .clk (clk),
    .d   ({writer_down, flush_ack}),
    .q   ({down_seen, ack_seen})
  );

  sync_bit #(.WIDTH(PTR_BITS)) u_sync_write_ptr (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  // Read states
  localparam logic [1:0] READ_FLUSH  = 2'd0;
  localparam logic [1:0] READ_RESUME = 2'd1;
  localparam logic [1:0] READ_RUN    = 2'd2;
  localparam logic [1:0] READ_DRAIN  = 2'd3;

  // Kept in its written encoding, as the flow synthesizes it without

  // state machine recoding

  (* fsm_encoding = "none" *)

  logic [1:0]          read_state;
  logic [1:0]          settle;
  logic [PTR_BITS-1:0] read_ptr;
  logic                empty;
  logic                out_free;
  logic                load;
  logic                drained;

  assign empty    = (read_gray == write_gray_seen);
  assign out_free = !out_valid || out_ready;
  assign load     = ((read_state == READ_RUN) || (read_state == READ_DRAIN)) && !empty && out_free;

  // The write pointer can lag the down level by one synchronizer cycle, so
  // the drain waits three cycles before it trusts an empty buffer.
  assign drained  = (read_state == READ_DRAIN) && (settle == 2'd3) && empty && out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state    <= READ_FLUSH;
      flush_request <= 1'b1;
      settle        <= 2'd0;
      read_ptr      <= '0;
      read_gray     <= '0;
    end else begin
      case (read_state)
        // The read pointer is held at zero for the whole flush, so it has
        // crossed long before flush_request falls and the write side opens.
        READ_FLUSH: begin
          read_ptr  <= '0;
          read_gray <= '0;
          if (ack_seen) begin
            flush_request <= 1'b0;
            read_state    <= READ_RESUME;
          end
        end
        READ_RESUME: begin
          if (!ack_seen) begin
            read_state <= READ_RUN;
          end
        end
        READ_RUN: begin
          settle <= 2'd0;
          if (down_seen) begin
            read_state <= READ_DRAIN;
          end
        end
        default: begin
          if (settle != 2'd3) begin
            settle <= settle + 2'd1;
          end
          if (drained) begin
            flush_request <= 1'b1;
            read_state    <= READ_FLUSH;
          end
        end
      endcase
      if (load) begin
        read_ptr  <= read_ptr + 1'b1;
        read_gray <= to_gray(read_ptr + 1'b1);
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_cut   <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
      out_cut   <= 1'b0;
    end else if (drained) begin
      out_valid <= 1'b1;
      out_cut   <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
      out_cut   <= 1'b0;
    end
  end

  logic out_clk;

  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word <= storage[WORD_BITS*read_ptr[ADDR_BITS-1:0] +: WORD_BITS];
  end

endmodule
