// =============================================================================
// heap_ctrl.sv : min-heap of queued slots keyed on presentation time
// =============================================================================

module heap_ctrl
  import acf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 insert,
  input  logic [KEY_BITS-1:0]  insert_key,
  input  logic [SLOT_BITS-1:0] insert_slot,
  input  logic                 pop,
  input  logic                 clear,
  output logic                 ready,

  output logic                 root_valid,
  output logic [KEY_BITS-1:0]  root_key,
  output logic [SLOT_BITS-1:0] root_slot,

  output logic [7:0]           count,
  output logic [3:0]           max_op
);

  // ---------------------------------------------------------------------------
  // Entries and states
  // ---------------------------------------------------------------------------
  localparam int ENTRY_BITS = KEY_BITS + SLOT_BITS;

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] SIFT  = 3'd1;
  localparam logic [2:0] FINAL = 3'd2;
  localparam logic [2:0] TAIL  = 3'd3;
  localparam logic [2:0] PATH  = 3'd4;
  localparam logic [2:0] LEAF  = 3'd5;

  // Key a is ahead of key b when (a - b) mod 2^24 has bit 23 set
  function automatic logic ahead(input logic [KEY_BITS-1:0] a, input logic [KEY_BITS-1:0] b);
    logic [KEY_BITS-1:0] difference;
    difference = a - b;
    return difference[KEY_BITS-1];
  endfunction

  function automatic logic [2:0] level_of(input logic [7:0] node);
    logic [2:0] level;
    level = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (node[i]) begin
        level = 3'(i);
      end
    end
    return level;
  endfunction

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  // Kept in its written encoding, as the flow synthesizes it without
  // state machine recoding
  (* fsm_encoding = "none" *)
  logic [2:0]            state;
  logic [7:0]            size;
  logic [ENTRY_BITS-1:0] root;
  logic                  root_ok;
  logic [ENTRY_BITS-1:0] tail;
  logic [ENTRY_BITS-1:0] moving;
  logic [ENTRY_BITS-1:0] carry;
  logic                  placed;
  logic                  replacing;
  logic [7:0]            node;
  logic [7:0]            leaf;
  logic [6:0]            path;
  logic                  left_valid;
  logic                  right_valid;

  logic [4:0]            addr_high;
  logic                  addr_low;
  logic                  addr_follow;
  logic                  read_idle_fresh;

  logic                  tail_issued;
  logic                  tail_presented;
  logic                  tail_arriving;
  logic                  tail_held;
  logic [ENTRY_BITS-1:0] tail_buffer;

  logic                  wr_en;
  logic [5:0]            wr_row;
  logic                  wr_half;
  logic [ENTRY_BITS-1:0] wr_entry;

  logic                  timing_op;
  logic [3:0]            op_length;
  logic [3:0]            op_longest;

  // ---------------------------------------------------------------------------
  // Heap memory and sift loop
  // ---------------------------------------------------------------------------
  logic                  read_enable;
  logic [5:0]            read_addr;
  logic [63:0]           read_data;
  logic [ENTRY_BITS-1:0] left;
  logic [ENTRY_BITS-1:0] right;
  logic                  right_ahead;

  assign left  = read_data[ENTRY_BITS-1:0];
  assign right = read_data[32 +: ENTRY_BITS];

  // The sibling compare drives read address bit 0 through a single gate.
  // Every other address bit and both gate controls come from flops, because
  // this SRAM-to-SRAM loop is the tightest path of the block.
  assign right_ahead = ahead(right[KEY_BITS-1:0], left[KEY_BITS-1:0]);
  assign read_addr   = {addr_high, (right_ahead & addr_follow) | addr_low};
  assign read_enable = !(state == IDLE && read_idle_fresh);

  regfile_64x64 u_heap_mem (
    .clk        (clk),
    .read       (read_enable),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .write      (wr_en),
    .write_addr (wr_row),
    .write_data ({1'b0, wr_entry, 1'b0, wr_entry}),
    .write_mask (wr_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}})
  );

  // ---------------------------------------------------------------------------
  // Step decisions
  // ---------------------------------------------------------------------------
  logic                  accept;
  logic                  choose_right;
  logic [ENTRY_BITS-1:0] child;
  logic                  left_wins;
  logic                  right_wins;
  logic                  promote;
  logic [7:0]            chosen;
  logic [9:0]            node_x4;
  logic [10:0]           node_x8;
  logic                  grand_left_0;
  logic                  grand_left_1;
  logic                  grand_right_0;
  logic                  grand_right_1;
  logic                  deeper_0;
  logic                  deeper_1;
  logic                  chosen_left_valid;
  logic                  chosen_right_valid;
  logic                  reads_needed;
  logic [ENTRY_BITS-1:0] path_entry;
  logic [ENTRY_BITS-1:0] tail_data;
  logic [7:0]            grown;
  logic [2:0]            grown_level;
  logic [7:0]            first_on_path;

  assign ready  = (state == IDLE) && !(wr_en && wr_row == 6'd1);
  assign accept = ready && (insert || pop);

  assign choose_right = right_valid && right_ahead;
  assign child        = choose_right ? right : left;

  // Both children are compared with the moving key in parallel. The AND-OR
  // form keeps synthesis from sharing one subtractor behind the sibling select.
  assign left_wins  = ahead(left[KEY_BITS-1:0], moving[KEY_BITS-1:0]);
  assign right_wins = ahead(right[KEY_BITS-1:0], moving[KEY_BITS-1:0]);
  assign promote    = left_valid && ((choose_right && right_wins) || (!choose_right && left_wins));
  assign chosen       = {node[6:0], choose_right};

  // Children and grandchildren of both candidates, against the new size
  assign node_x4       = {node, 2'b00};
  assign node_x8       = {node, 3'b000};
  assign grand_left_0  = (node_x4 + 10'd0) <= {2'b00, size};
  assign grand_right_0 = (node_x4 + 10'd1) <= {2'b00, size};
  assign grand_left_1  = (node_x4 + 10'd2) <= {2'b00, size};
  assign grand_right_1 = (node_x4 + 10'd3) <= {2'b00, size};
  assign deeper_0      = node_x8 <= {3'b000, size};
  assign deeper_1      = (node_x8 + 11'd4) <= {3'b000, size};

  assign chosen_left_valid  = choose_right ? grand_left_1 : grand_left_0;
  assign chosen_right_valid = choose_right ? grand_right_1 : grand_right_0;
  assign reads_needed       = choose_right ? deeper_1 : deeper_0;

  assign path_entry = node[0] ? right : left;
  assign tail_data  = size[0] ? right : left;

  assign grown         = size + 8'd1;
  assign grown_level   = level_of(grown);
  assign first_on_path = {7'd1, grown[grown_level - 3'd1]};

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------
  logic [2:0]            state_next;
  logic [7:0]            size_next;
  logic [ENTRY_BITS-1:0] root_next;
  logic                  root_ok_next;
  logic [ENTRY_BITS-1:0] tail_next;
  logic [ENTRY_BITS-1:0] moving_next;
  logic [ENTRY_BITS-1:0] carry_next;
  logic                  placed_next;
  logic                  replacing_next;
  logic [7:0]            node_next;
  logic [7:0]            leaf_next;
  logic [6:0]            path_next;
  logic                  left_valid_next;
  logic                  right_valid_next;
  logic [4:0]            addr_high_next;
  logic                  addr_low_next;
  logic                  addr_follow_next;
  logic                  tail_issued_next;
  logic                  tail_read_now;
  logic                  wr_en_next;
  logic [7:0]            wr_node_next;
  logic [ENTRY_BITS-1:0] wr_entry_next;
  logic                  sift_done;
  logic [7:0]            resting;

  always_comb begin
    state_next       = state;
    size_next        = size;
    root_next        = root;
    root_ok_next     = root_ok;
    tail_next        = tail;
    moving_next      = moving;
    carry_next       = carry;
    placed_next      = placed;
    replacing_next   = replacing;
    node_next        = node;
    leaf_next        = leaf;
    path_next        = path;
    left_valid_next  = left_valid;
    right_valid_next = right_valid;
    addr_high_next   = 5'd0;
    addr_low_next    = 1'b1;
    addr_follow_next = 1'b0;
    tail_issued_next = tail_issued;
    tail_read_now    = 1'b0;
    wr_en_next       = 1'b0;
    wr_node_next     = node;
    wr_entry_next    = moving;
    sift_done        = 1'b0;
    resting          = node;

    case (state)

      // Accept
      IDLE: begin
        if (accept) begin
          replacing_next = pop && insert;
        end

        // Replace: the new entry takes the tail's place in a removal
        if (accept && pop && insert) begin
          root_ok_next     = 1'b0;
          moving_next      = {insert_slot, insert_key};
          node_next        = 8'd1;
          left_valid_next  = size >= 8'd2;
          right_valid_next = size >= 8'd3;
          tail_issued_next = 1'b1;
          state_next       = SIFT;
          if (size >= 8'd4) begin
            addr_high_next   = 5'd1;
            addr_low_next    = 1'b0;
            addr_follow_next = 1'b1;
          end
        end else if (accept && pop) begin
          size_next    = size - 8'd1;
          root_ok_next = 1'b0;
          if (size != 8'd1) begin
            moving_next      = tail;
            node_next        = 8'd1;
            left_valid_next  = size >= 8'd3;
            right_valid_next = size >= 8'd4;
            tail_issued_next = size == 8'd2;
            state_next       = SIFT;
            if (size >= 8'd5) begin
              addr_high_next   = 5'd1;
              addr_low_next    = 1'b0;
              addr_follow_next = 1'b1;
            end else if (size >= 8'd3) begin
              tail_read_now = 1'b1;
            end
          end
        end else if (accept && insert) begin
          size_next    = grown;
          root_ok_next = 1'b1;
          if (size == 8'd0) begin
            root_next = {insert_slot, insert_key};
            tail_next = {insert_slot, insert_key};
          end else begin
            moving_next = {insert_slot, insert_key};
            carry_next  = root;
            placed_next = ahead(insert_key, root[KEY_BITS-1:0]);
            if (ahead(insert_key, root[KEY_BITS-1:0])) begin
              root_next = {insert_slot, insert_key};
            end
            leaf_next      = grown;
            node_next      = first_on_path;
            path_next      = 7'(grown << (3'd7 - grown_level)) << 1;
            addr_high_next = first_on_path[5:1];
            addr_low_next  = first_on_path[0];
            state_next     = (first_on_path == grown) ? LEAF : PATH;
          end
        end
      end

      // Pop, one level per cycle
      SIFT: begin
        if (node == 8'd1) begin
          root_next    = promote ? child : moving;
          root_ok_next = 1'b1;
        end else begin
          wr_en_next    = 1'b1;
          wr_node_next  = node;
          wr_entry_next = promote ? child : moving;
        end

        if (promote && chosen_left_valid) begin
          node_next        = chosen;
          left_valid_next  = chosen_left_valid;
          right_valid_next = chosen_right_valid;
          if (reads_needed) begin
            addr_high_next   = chosen[4:0];
            addr_low_next    = 1'b0;
            addr_follow_next = chosen_right_valid;
          end else if (!tail_issued) begin
            tail_read_now = 1'b1;
          end
        end else if (promote) begin
          leaf_next  = chosen;
          state_next = FINAL;
          if (!tail_issued) begin
            tail_read_now = 1'b1;
          end
        end else begin
          sift_done = 1'b1;
          resting   = node;
          if (!tail_issued) begin
            tail_read_now = 1'b1;
          end
        end
      end

      // Moving entry into the leaf that it displaced
      FINAL: begin
        wr_en_next    = 1'b1;
        wr_node_next  = leaf;
        wr_entry_next = moving;
        sift_done     = 1'b1;
        resting       = leaf;
      end

      TAIL: begin
        if (tail_arriving) begin
          tail_next  = tail_data;
          state_next = IDLE;
        end
      end

      // Insert, top-down along the path to the new leaf
      PATH: begin
        if (placed) begin
          wr_en_next    = 1'b1;
          wr_node_next  = node;
          wr_entry_next = carry;
          carry_next    = path_entry;
        end else if (ahead(moving[KEY_BITS-1:0], path_entry[KEY_BITS-1:0])) begin
          wr_en_next    = 1'b1;
          wr_node_next  = node;
          wr_entry_next = moving;
          carry_next    = path_entry;
          placed_next   = 1'b1;
        end
        node_next      = {node[6:0], path[6]};
        path_next      = path << 1;
        addr_high_next = node_next[5:1];
        addr_low_next  = node_next[0];
        if (node_next == leaf) begin
          state_next = LEAF;
        end
      end

      LEAF: begin
        wr_en_next    = 1'b1;
        wr_node_next  = leaf;
        wr_entry_next = placed ? carry : moving;
        tail_next     = placed ? carry : moving;
        state_next    = IDLE;
      end

      default: begin
        state_next = IDLE;
      end

    endcase

    // Tail read, once per pop, as soon as the sift needs no more rows
    if (tail_read_now) begin
      addr_high_next   = size_next[6:2];
      addr_low_next    = size_next[1];
      addr_follow_next = 1'b0;
      tail_issued_next = 1'b1;
    end

    // Tail after a pop is the entry now at the last node
    if (sift_done) begin
      if (resting == size) begin
        tail_next  = moving;
        state_next = IDLE;
      end else if (replacing) begin
        state_next = IDLE;
      end else if (tail_arriving) begin
        tail_next  = tail_data;
        state_next = IDLE;
      end else if (tail_held) begin
        tail_next  = tail_buffer;
        state_next = IDLE;
      end else begin
        state_next = TAIL;
      end
    end

    if (state_next == IDLE) begin
      addr_high_next   = 5'd0;
      addr_low_next    = 1'b1;
      addr_follow_next = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // State registers
  // ---------------------------------------------------------------------------
  // A clear acts through the synchronous reset of these registers, so that
  // it adds no gate behind the sibling compare. It abandons any operation
  // with its pending write and tail read.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state           <= IDLE;
      size            <= 8'd0;
      root_ok         <= 1'b0;
      addr_high       <= 5'd0;
      addr_low        <= 1'b1;
      addr_follow     <= 1'b0;
      read_idle_fresh <= 1'b0;
      tail_issued     <= 1'b0;
      tail_presented  <= 1'b0;
      tail_arriving   <= 1'b0;
      tail_held       <= 1'b0;
      wr_en           <= 1'b0;
    end else begin
      state         <= state_next;
      size          <= size_next;
      root_ok       <= root_ok_next;
      addr_high     <= addr_high_next;
      addr_low      <= addr_low_next;
      addr_follow   <= addr_follow_next;
      tail_issued   <= tail_issued_next;
      tail_presented <= tail_read_now;
      tail_arriving  <= tail_presented;
      wr_en         <= wr_en_next;

      // Row 1 stays on the read port while idle and unchanged
      read_idle_fresh <= state == IDLE && state_next == IDLE
                         && (read_idle_fresh || !(wr_en && wr_row == 6'd1));

      if (accept) begin
        tail_held <= 1'b0;
      end else if (tail_arriving) begin
        tail_held <= 1'b1;
      end
    end
  end

  // Longest operation, from acceptance to the next ready cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timing_op  <= 1'b0;
      op_length  <= 4'd0;
      op_longest <= 4'd0;
    end else begin
      if (timing_op && ready && op_length > op_longest) begin
        op_longest <= op_length;
      end
      if (accept) begin
        timing_op <= 1'b1;
        op_length <= 4'd1;
      end else if (timing_op && ready) begin
        timing_op <= 1'b0;
      end else if (timing_op && op_length != 4'hF) begin
        op_length <= op_length + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    root        <= root_next;
    tail        <= tail_next;
    moving      <= moving_next;
    carry       <= carry_next;
    placed      <= placed_next;
    replacing   <= replacing_next;
    node        <= node_next;
    leaf        <= leaf_next;
    path        <= path_next;
    left_valid  <= left_valid_next;
    right_valid <= right_valid_next;
    wr_row      <= wr_node_next[6:1];
    wr_half     <= wr_node_next[0];
    wr_entry    <= wr_entry_next;
    if (tail_arriving) begin
      tail_buffer <= tail_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign root_valid = root_ok;
  assign root_key   = root[KEY_BITS-1:0];
  assign root_slot  = root[ENTRY_BITS-1:KEY_BITS];
  assign count      = size;
  assign max_op     = op_longest;

endmodule
