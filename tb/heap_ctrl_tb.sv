// =============================================================================
// heap_ctrl_tb.sv : random heap operations against a reference queue
// =============================================================================

module heap_ctrl_tb;

  import acf_pkg::*;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 insert = 1'b0;
  logic [KEY_BITS-1:0]  insert_key = '0;
  logic [SLOT_BITS-1:0] insert_slot = '0;
  logic                 pop = 1'b0;
  logic                 clear = 1'b0;
  logic                 ready;
  logic                 root_valid;
  logic [KEY_BITS-1:0]  root_key;
  logic [SLOT_BITS-1:0] root_slot;
  logic [7:0]           count;
  logic [3:0]           max_op;

  heap_ctrl dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .insert      (insert),
    .insert_key  (insert_key),
    .insert_slot (insert_slot),
    .pop         (pop),
    .clear       (clear),
    .ready       (ready),
    .root_valid  (root_valid),
    .root_key    (root_key),
    .root_slot   (root_slot),
    .count       (count),
    .max_op      (max_op)
  );

  always #0.5 clk = !clk;

  // ---------------------------------------------------------------------------
  // Reference queue
  // ---------------------------------------------------------------------------
  // Keys are unique and lie within 2^22 of a base that moves across the
  // wrap of bit 23, so the heap order is defined for every pair.
  int unsigned          queue_keys [$];
  int unsigned          queue_slots [$];
  bit                   slot_used [SLOTS];
  int unsigned          base;
  int                   errors = 0;
  int                   operations [4] = '{0, 0, 0, 0};

  function automatic int front_index();
    int best = 0;
    for (int i = 1; i < queue_keys.size(); i++) begin
      if (((queue_keys[i] - queue_keys[best]) & 32'h00FF_FFFF) >= 32'h0080_0000) begin
        best = i;
      end
    end
    return best;
  endfunction

  function automatic int unsigned fresh_key();
    int unsigned key;
    bit          taken;
    do begin
      key   = (base + $urandom_range(0, 32'h003F_FFFF)) & 32'h00FF_FFFF;
      taken = 0;
      foreach (queue_keys[i]) begin
        if (queue_keys[i] == key) begin
          taken = 1;
        end
      end
    end while (taken);
    return key;
  endfunction

  function automatic int unsigned fresh_slot();
    int unsigned slot;
    do begin
      slot = $urandom_range(0, SLOTS - 1);
    end while (slot_used[slot]);
    slot_used[slot] = 1;
    return slot;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("HEAP-UNIT error at %0t: %s", $time, message);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Operations
  // ---------------------------------------------------------------------------
  task automatic wait_ready(input int limit);
    int cycles = 0;
    while (!ready) begin
      @(negedge clk);
      cycles++;
      if (cycles > limit) begin
        fail("heap not ready");
        return;
      end
    end
  endtask

  task automatic check_front();
    int index;
    if (count != 8'(queue_keys.size())) begin
      fail($sformatf("count %0d, expected %0d", count, queue_keys.size()));
    end
    if (queue_keys.size() == 0) begin
      if (root_valid) begin
        fail("root valid in an empty heap");
      end
      return;
    end
    if (!root_valid) begin
      fail("root not valid");
      return;
    end
    index = front_index();
    if (root_key != KEY_BITS'(queue_keys[index]) || root_slot != SLOT_BITS'(queue_slots[index])) begin
      fail($sformatf("root %06h/%0d, expected %06h/%0d", root_key, root_slot,
                     queue_keys[index], queue_slots[index]));
    end
  endtask

  task automatic operate(input int kind, input int clear_delay);
    int unsigned key;
    int unsigned slot;
    int          index;
    wait_ready(20);
    check_front();
    insert = kind == 0 || kind == 2;
    pop    = kind == 1 || kind == 2;
    if (insert) begin
      key         = fresh_key();
      slot        = fresh_slot();
      insert_key  = KEY_BITS'(key);
      insert_slot = SLOT_BITS'(slot);
    end
    if (pop) begin
      index = front_index();
      slot_used[queue_slots[index]] = 0;
      queue_keys.delete(index);
      queue_slots.delete(index);
    end
    if (insert) begin
      queue_keys.push_back(key);
      queue_slots.push_back(slot);
    end
    operations[kind]++;
    @(negedge clk);
    insert = 1'b0;
    pop    = 1'b0;

    // A clear at a random point of the operation
    if (clear_delay >= 0) begin
      repeat (clear_delay) @(negedge clk);
      clear = 1'b1;
      @(negedge clk);
      clear = 1'b0;
      foreach (queue_slots[i]) begin
        slot_used[queue_slots[i]] = 0;
      end
      queue_keys.delete();
      queue_slots.delete();
      operations[3]++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    int rounds;
    int seed;
    int kind;
    int target;
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 200000;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    base = 32'h00F0_0000;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int round = 0; round < rounds; round++) begin

      // Fill level wanders between empty and the 128 slots
      if (round % 4000 == 0) begin
        target = $urandom_range(0, SLOTS);
      end
      if (queue_keys.size() == 0) begin
        kind = 0;
      end else if (queue_keys.size() == SLOTS) begin
        kind = 1;
      end else if (queue_keys.size() < target) begin
        kind = $urandom_range(0, 3) == 0 ? 2 : 0;
      end else begin
        kind = $urandom_range(0, 2);
      end

      // A replace needs the new entry's own slot, so the heap holds 127 then
      if (kind == 2 && queue_keys.size() == SLOTS) begin
        kind = 1;
      end

      operate(kind, $urandom_range(0, 999) == 0 ? $urandom_range(0, 8) : -1);
      base = base + $urandom_range(0, 64);
    end

    wait_ready(20);
    check_front();
    if (max_op > 4'd8) begin
      fail($sformatf("longest operation %0d cycles", max_op));
    end
    if (errors == 0) begin
      $display("HEAP-UNIT PASS: %0d inserts, %0d removals, %0d replaces, %0d clears, longest operation %0d cycles",
               operations[0], operations[1], operations[2], operations[3], max_op);
    end else begin
      $display("HEAP-UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
