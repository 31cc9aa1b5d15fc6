// =============================================================================
// release_engine.sv : due, overdue and time-step decisions on the heap front
// =============================================================================

module release_engine
  import acf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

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

  output logic                 released_event,
  output logic                 overdue_event,
  output logic                 step_event,
  output logic                 step_discard_event
);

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
  logic                 step_armed;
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
      step_armed     <= 1'b0;
      step_seen      <= 1'b0;
      lateness_valid <= 1'b0;
      due            <= 1'b0;
      overdue        <= 1'b0;
      compared_valid <= 1'b0;
    end else begin
      step_armed     <= 1'b1;
      step_seen      <= step_armed && !(advance_high == {31'd0, advance_low[32]}
                                        && {1'b0, advance_low[31:0]} <= {1'b0, TIME_STEP_NS});
      lateness_valid <= root_valid;
      due            <= !lateness[KEY_BITS-1];
      overdue        <= !lateness[KEY_BITS-1] && lateness > WINDOW_NS[KEY_BITS-1:0];
      compared_valid <= lateness_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Decisions
  // ---------------------------------------------------------------------------
  logic       pop_pending;
  logic       pop_discard;
  logic [7:0] discards_left;
  logic       draining;
  logic       front_free;
  logic       front_compared;
  logic       drain_pop;
  logic       overdue_pop;
  logic       pop_accept;

  assign draining       = step_seen || discards_left != 8'd0;
  assign front_free     = root_valid && !pop_pending;
  assign front_compared = front_free && compared_valid && compared_slot == root_slot;

  assign drain_pop   = !step_seen && discards_left != 8'd0 && front_free;
  assign overdue_pop = !draining && front_compared && due && overdue;
  assign release_go  = !draining && front_compared && due && !overdue;

  assign front_valid = front_free && !draining;
  assign front_slot  = root_slot;

  assign heap_pop   = pop_pending;
  assign pop_accept = pop_pending && heap_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_pending   <= 1'b0;
      pop_discard   <= 1'b0;
      discards_left <= 8'd0;
    end else begin
      if (pop_accept) begin
        pop_pending <= 1'b0;
      end
      if (drain_pop || overdue_pop || release_start) begin
        pop_pending <= 1'b1;
        pop_discard <= !release_start;
      end

      // Frames queued at a step are discarded, apart from one already taken
      if (step_seen) begin
        discards_left <= heap_count - {7'd0, pop_pending};
      end else if (drain_pop) begin
        discards_left <= discards_left - 8'd1;
      end else if (heap_count == 8'd0) begin
        discards_left <= 8'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Insert holding register
  // ---------------------------------------------------------------------------
  logic hold_valid;
  logic running;

  // An insert could move a new entry to the root at the edge where the
  // front is taken, so it waits whenever a pop is pending or about to be.
  assign heap_insert = hold_valid && !pop_pending && !draining && !overdue_pop
                       && !(release_go && unpacker_idle);
  assign ins_ready   = running && !hold_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (ins_valid && ins_ready) begin
      hold_valid <= 1'b1;
    end else if (heap_insert && heap_ready) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ins_valid && ins_ready) begin
      heap_insert_key  <= ins_key;
      heap_insert_slot <= ins_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot free, discards first
  // ---------------------------------------------------------------------------
  logic                 done_pending;
  logic [SLOT_BITS-1:0] done_held;
  logic                 discard_free;

  assign discard_free = pop_accept && pop_discard;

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
    free_slot <= discard_free ? root_slot : done_held;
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
      overdue_event      <= overdue_pop;
      step_event         <= step_seen;
      step_discard_event <= drain_pop;
    end
  end

endmodule
