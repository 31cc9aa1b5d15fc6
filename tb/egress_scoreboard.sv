// =============================================================================
// egress_scoreboard.sv : expected hub messages and release timing
// =============================================================================

package egress_scoreboard;

  import acf_tb_pkg::*;

  out_message_t expected [NUM_CHANNELS][$];

  // ---------------------------------------------------------------------------
  // Presentation times, due cycles and latency
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [63:0] time_ns;
    logic [31:0] tag;
  } due_t;

  due_t           pending [$];
  longint         due_cycle [int];
  longint         latency_max = -1;
  int             latency_count = 0;
  int             messages_seen = 0;

  // messages_seen starts at zero from its declaration and is not cleared
  // here. Verilator 5.046 carried a zero written here to the closing read in
  // the sequencer's initial block, which then printed 0.
  function automatic void init();
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      expected[channel].delete();
    end
    pending.delete();
    due_cycle.delete();
    latency_max = -1;
    latency_count = 0;
  endfunction

  function automatic void expect_message(input out_message_t message);
    expected[message.channel].push_back(message);
  endfunction

  // Kept in time order, because tick() looks at the front only.
  function automatic void register_due(input int tag, input logic [63:0] time_ns);
    due_t entry;
    int position;
    entry.time_ns = time_ns;
    entry.tag = tag;
    position = pending.size();
    while (position > 0 && pending[position - 1].time_ns > time_ns) begin
      position--;
    end
    pending.insert(position, entry);
  endfunction

  function automatic void tick(input longint cycle, input logic [63:0] gptp);
    while (pending.size() > 0 && gptp >= pending[0].time_ns) begin
      due_cycle[int'(pending[0].tag)] = cycle;
      void'(pending.pop_front());
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Matching
  // ---------------------------------------------------------------------------
  function automatic bit same(input out_message_t item, input int nwords,
                              input logic [11:0][63:0] words, input logic [11:0][7:0] keeps);
    logic [7:0] keep;
    if (int'(item.nwords) != nwords) begin
      return 0;
    end
    for (int index = 0; index < nwords; index++) begin
      keep = (index == nwords - 1 && index > 0) ? item.keep_last : 8'hFF;
      if (keeps[index] != keep) begin
        return 0;
      end
      if (((words[index] ^ item.words[index]) & lane_mask(keep)) != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string describe(input int nwords, input logic [11:0][63:0] words,
                                     input logic [11:0][7:0] keeps);
    string text = "";
    for (int index = 0; index < nwords; index++) begin
      text = {text, $sformatf(" %016h/%02h", words[index], keeps[index])};
    end
    return text;
  endfunction

  function automatic void check_message(input int channel, input int nwords,
                                        input logic [11:0][63:0] words,
                                        input logic [11:0][7:0] keeps,
                                        input longint first_cycle);
    int found = -1;
    int head_group;
    out_message_t item;
    longint latency;
    messages_seen++;
    if (channel >= NUM_CHANNELS) begin
      `BENCH_ERROR(("msg_out: message on channel %0d, which does not exist", channel));
      return;
    end
    if (expected[channel].size() > 0) begin
      head_group = int'(expected[channel][0].group);
    end
    for (int index = 0; index < expected[channel].size(); index++) begin
      item = expected[channel][index];
      if (same(item, nwords, words, keeps)) begin
        found = index;
        break;
      end
      if (!(head_group != 0 && int'(item.group) == head_group) && (item.flags & OPTIONAL) == 0) begin
        break;
      end
    end
    if (found < 0) begin
      if (expected[channel].size() == 0) begin
        `BENCH_ERROR(("msg_out: unexpected message on channel %0d:%s", channel, describe(nwords, words, keeps)));
      end else begin
        item = expected[channel][0];
        `BENCH_ERROR(("msg_out: channel %0d message differs from frame %0d\n  seen    :%s\n  expected:%s",
                      channel, item.tag, describe(nwords, words, keeps),
                      describe(int'(item.nwords), item.words, {12{8'hFF}})));
      end
      return;
    end
    item = expected[channel][found];
    expected[channel].delete(found);
    for (int index = found - 1; index >= 0; index--) begin
      if ((expected[channel][index].flags & OPTIONAL) != 0 && int'(expected[channel][index].group) == 0) begin
        expected[channel].delete(index);
      end
    end

    // Release timing
    if (!due_cycle.exists(int'(item.tag))) begin
      `BENCH_ERROR(("msg_out: frame %0d released on channel %0d before gPTP time reached its presentation time",
                    item.tag, channel));
      return;
    end
    if ((item.flags & OUT_LATENCY) != 0) begin
      latency = first_cycle - due_cycle[int'(item.tag)];
      latency_count++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        `BENCH_ERROR(("msg_out: release latency of frame %0d is %0d core cycles, limit %0d",
                      item.tag, latency, LATENCY_LIMIT));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  function automatic int strict_pending(input logic [NUM_CHANNELS-1:0] skip);
    int count = 0;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      if (!skip[channel]) begin
        foreach (expected[channel][index]) begin
          if ((expected[channel][index].flags & OPTIONAL) == 0) begin
            count++;
          end
        end
      end
    end
    return count;
  endfunction

  function automatic void report_pending();
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      foreach (expected[channel][index]) begin
        if ((expected[channel][index].flags & OPTIONAL) == 0) begin
          $display("  msg_out channel %0d still expects a message of frame %0d (%0d words)",
                   channel, expected[channel][index].tag, expected[channel][index].nwords);
        end
      end
    end
  endfunction

  function automatic void flush();
    if (strict_pending('0) != 0) begin
      report_pending();
      `BENCH_ERROR(("msg_out: expected messages missing at a flush"));
    end
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      expected[channel].delete();
    end
  endfunction

endpackage
