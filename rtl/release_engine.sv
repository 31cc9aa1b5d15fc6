// =============================================================================
// release_engine.sv : due, overdue and time-step decisions on the heap front
// =============================================================================

module release_engine
  import acf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_up,

  input  logic [63:0]          gptp_time,
  output logic [63:0]          gptp_now,

  input  logic                 ins_valid,
  input  logic [SLOT_BITS-1:0] ins_slot,
  input  logic [KEY_BITS-1:0]  ins_key,
  output logic                 ins_ready,

  output logic                 heap_insert,
  output logic [KEY_BITS-1:0]  heap_insert_key,
  output logic [SLOT_BITS-1:0] heap_insert_slot,
  output logic                 heap_pop,
  output logic                 heap_clear,
  input  logic                 heap_ready,
  input  logic                 root_valid,
  input  logic [KEY_BITS-1:0]  root_key,
  input  logic [SLOT_BITS-1:0] root_slot,
  input  logic [7:0]           heap_count,

  output logic                 front_valid,
  output logic [SLOT_BITS-1:0] front_slot,
  output logic                 release_go,
  input  logic                 release_start,
  input  logic                 unpacker_idle,
  input  logic                 done_valid,
  input  logic [SLOT_BITS-1:0] done_slot,

  output logic                 free_valid,
  output logic [SLOT_BITS-1:0] free_slot,
  output logic [SLOTS-1:0]     free_bulk,

  output logic                 released_event,
  output logic                 overdue_event,
  output logic                 step_event,
  output logic                 step_discard_event
);

  // Key a is ahead of key b when (a - b) mod 2^24 has bit 23 set
  function automatic logic ahead(input logic [KEY_BITS-1:0] a, input logic [KEY_BITS-1:0] b);
    logic [KEY_BITS-1:0] difference;
    difference = a - b;
    return difference[KEY_BITS-1];
  endfunction

  // ---------------------------------------------------------------------------
  // gPTP port register
  // ---------------------------------------------------------------------------
  logic [63:0] gptp_previous;

  // No reset, so that nothing stands between pin and flop
  always_ff @(posedge clk) begin
    gptp_now      <= gptp_time;
    gptp_previous <= gptp_now;
  end

  // ---------------------------------------------------------------------------
  // Time-step detector and front compare, two stages
  // ---------------------------------------------------------------------------
  // The advance is taken in two 32-bit halves and the front compare is held
  // back by the same stage, so a step is always seen no later than the due
  // decision that it would otherwise trigger. A move back wraps to a large
  // advance, so the one test below finds both kinds of step.
  logic [32:0]          advance_low;
  logic [31:0]          advance_high;
  logic                 step_seen;
  logic [KEY_BITS-1:0]  lateness;
  logic                 lateness_valid;
  logic [SLOT_BITS-1:0] lateness_slot;
  logic                 due;
  logic                 overdue;
  logic                 compared_valid;
  logic [SLOT_BITS-1:0] compared_slot;

  always_ff @(posedge clk) begin
    advance_low   <= {1'b0, gptp_now[31:0]} - {1'b0, gptp_previous[31:0]};
    advance_high  <= gptp_now[63:32] - gptp_previous[63:32];
    lateness      <= gptp_now[KEY_BITS-1:0] - root_key;
    lateness_slot <= root_slot;
    compared_slot <= lateness_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_seen      <= 1'b0;
      lateness_valid <= 1'b0;
      due            <= 1'b0;
      overdue        <= 1'b0;
      compared_valid <= 1'b0;
    end else begin
      step_seen      <= core_up && !(advance_high == {31'd0, advance_low[32]}
                                        && {1'b0, advance_low[31:0]} <= {1'b0, TIME_STEP_NS});
      lateness_valid <= root_valid;
      due            <= !lateness[KEY_BITS-1];
      overdue        <= !lateness[KEY_BITS-1] && lateness > WINDOW_NS[KEY_BITS-1:0];
      compared_valid <= lateness_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Holding register and its compare, in the stages of the front compare
  // ---------------------------------------------------------------------------
  // The held entry spends at least one cycle empty between two frames, so
  // each new entry starts both stages afresh.
  logic                 hold_valid;
  logic                 hold_valid_next;
  logic                 hold_inside;
  logic                 hold_load;
  logic                 hold_leaving;
  logic [KEY_BITS-1:0]  hold_lateness;
  logic                 hold_lateness_valid;
  logic                 hold_due;
  logic                 hold_compared_valid;
  logic                 hold_ahead;
  logic [KEY_BITS-1:0]  window_lateness;
  logic                 late_next;
  logic                 early_next;
  logic                 hold_late;
  logic                 hold_early;
  logic                 hold_outside;

  assign ins_ready = core_up && !hold_valid;
  assign hold_load = ins_valid && ins_ready;

  always_comb begin
    hold_valid_next = hold_valid;
    if (hold_load) begin
      hold_valid_next = 1'b1;
    end else if (hold_leaving) begin
      hold_valid_next = 1'b0;
    end
  end

  // Window check of the held entry, made again in every cycle. Frames kept
  // across a time step carry keys of the old time base, and a key more than
  // W from now would break the wrap-around order of the heap. The first
  // check takes the key from the insert port, so the flags are valid in the
  // first cycle that the entry is held. hold_inside folds the check into
  // the valid flag, so that the insert and front decisions gain no gate.
  assign window_lateness = gptp_now[KEY_BITS-1:0] - (hold_load ? ins_key : heap_insert_key);
  assign late_next       = !window_lateness[KEY_BITS-1] && window_lateness > WINDOW_NS[KEY_BITS-1:0];
  assign early_next      = window_lateness[KEY_BITS-1] && window_lateness < KEY_BITS'(-WINDOW_NS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid  <= 1'b0;
      hold_inside <= 1'b0;
    end else begin
      hold_valid  <= hold_valid_next;
      hold_inside <= hold_valid_next && !late_next && !early_next;
    end
  end

  always_ff @(posedge clk) begin
    hold_late  <= late_next;
    hold_early <= early_next;
  end

  assign hold_outside = hold_valid && !hold_inside;

  always_ff @(posedge clk) begin
    if (hold_load) begin
      heap_insert_key  <= ins_key;
      heap_insert_slot <= ins_slot;
    end
  end

  always_ff @(posedge clk) begin
    hold_lateness <= gptp_now[KEY_BITS-1:0] - heap_insert_key;
    hold_ahead    <= ahead(heap_insert_key, root_key);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_lateness_valid <= 1'b0;
      hold_due            <= 1'b0;
      hold_compared_valid <= 1'b0;
    end else begin
      hold_lateness_valid <= hold_valid;
      hold_due            <= !hold_lateness[KEY_BITS-1];
      hold_compared_valid <= hold_lateness_valid && hold_valid;
    end
  end


  // ---------------------------------------------------------------------------
  // Front
  // ---------------------------------------------------------------------------
  // The order against the root holds while the root keeps the slot that the
  // compare saw, or while the heap stays empty when it saw no root. The slot
  // and valid flag come from the root compare's first stage, because a second
  // copy would be merged into it by synthesis under one name.
  logic pop_pending;
  logic pop_discard;
  logic order_known;
  logic hold_first;
  logic root_front;
  logic front_compared;

  assign order_known = hold_inside && hold_lateness_valid
                       && (lateness_valid ? (root_valid && root_slot == lateness_slot)
                                          : (!root_valid && heap_count == 8'd0));
  assign hold_first  = order_known && (!lateness_valid || hold_ahead) && !pop_pending && !step_seen;
  assign root_front  = !hold_first && root_valid && !pop_pending && !step_seen;

  assign front_compared = root_front && compared_valid && compared_slot == root_slot;

  assign front_valid = hold_first || root_front;
  assign front_slot  = hold_first ? heap_insert_slot : root_slot;

  // ---------------------------------------------------------------------------
  // Decisions
  // ---------------------------------------------------------------------------
  logic hold_decided;
  logic hold_release;
  logic hold_drop;
  logic root_release;
  logic overdue_pop;
  logic root_taken;
  logic insert_alone;
  logic insert_accept;
  logic pop_accept;

  assign hold_decided = hold_first && hold_compared_valid;
  assign hold_release = hold_decided && hold_due;
  assign root_release = front_compared && due && !overdue;
  assign overdue_pop  = front_compared && due && overdue;
  assign release_go   = hold_release || root_release;
  assign root_taken   = release_start && !hold_first;

  // A due held entry ahead of the root waits for an idle unpacker, and is
  // inserted alone while the unpacker is busy, so that the ports never wait
  // for a long frame. Any other insert waits while a removal is decided or
  // possible, because it could move a new entry to the root at the edge
  // where the front is taken.
  assign insert_alone = hold_compared_valid && order_known && !(hold_first && hold_due && unpacker_idle)
                        && !pop_pending && !overdue_pop && !(root_release && unpacker_idle);

  // A held entry outside the window is dropped when no removal is pending
  // or decided, so that its free and its event never meet a root discard.
  assign hold_drop = hold_outside && !pop_pending && !overdue_pop && !step_seen;

  // A pending removal takes the held entry with it as one replace
  assign heap_insert   = hold_inside && !step_seen && (pop_pending || insert_alone);
  assign heap_pop      = pop_pending && !step_seen;
  assign heap_clear    = step_seen;
  assign insert_accept = heap_insert && heap_ready;
  assign pop_accept    = heap_pop && heap_ready;

  assign hold_leaving = insert_accept || (release_start && hold_first) || hold_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_pending <= 1'b0;
      pop_discard <= 1'b0;
    end else if (step_seen) begin
      pop_pending <= 1'b0;
    end else begin
      if (pop_accept) begin
        pop_pending <= 1'b0;
      end
      if (overdue_pop || root_taken) begin
        pop_pending <= 1'b1;
        pop_discard <= overdue_pop;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queued slots and step discards
  // ---------------------------------------------------------------------------
  // A root whose release has started leaves the map at once, so that a step
  // frees only slots that no one else will free.
  logic [SLOTS-1:0] queued_map;
  logic [SLOTS-1:0] queued_set;
  logic [SLOTS-1:0] queued_clear;
  logic [7:0]       discards_left;

  assign queued_set   = insert_accept ? (SLOTS'(1) << heap_insert_slot) : '0;
  assign queued_clear = (root_taken || (pop_accept && pop_discard)) ? (SLOTS'(1) << root_slot) : '0;
  assign free_bulk    = step_seen ? queued_map : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_map <= '0;
    end else if (step_seen) begin
      queued_map <= '0;
    end else begin
      queued_map <= (queued_map & ~queued_clear) | queued_set;
    end
  end

  // The count never passes 128, because a later step finds only entries
  // inserted since the earlier one, at most one per 4 cycles. A held entry
  // more than W ahead is a frame kept across a step and joins the count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discards_left <= 8'd0;
    end else if (step_seen) begin
      discards_left <= discards_left - {7'd0, discards_left != 8'd0} + heap_count - {7'd0, pop_pending};
    end else begin
      discards_left <= discards_left - {7'd0, discards_left != 8'd0} + {7'd0, hold_drop && hold_early};
    end
  end

  // ---------------------------------------------------------------------------
  // Slot free, discards first
  // ---------------------------------------------------------------------------
  logic                 done_pending;
  logic [SLOT_BITS-1:0] done_held;
  logic                 discard_free;
  logic [SLOT_BITS-1:0] discard_slot;

  assign discard_free = (pop_accept && pop_discard) || hold_drop;
  assign discard_slot = hold_drop ? heap_insert_slot : root_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      free_valid   <= 1'b0;
    end else begin
      free_valid <= discard_free || done_pending;
      if (done_valid) begin
        done_pending <= 1'b1;
      end else if (!discard_free) begin
        done_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= discard_free ? discard_slot : done_held;
    if (done_valid) begin
      done_held <= done_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_event     <= 1'b0;
      overdue_event      <= 1'b0;
      step_event         <= 1'b0;
      step_discard_event <= 1'b0;
    end else begin
      released_event     <= release_start;
      overdue_event      <= overdue_pop || (hold_drop && hold_late);
      step_event         <= step_seen;
      step_discard_event <= discards_left != 8'd0;
    end
  end

endmodule
