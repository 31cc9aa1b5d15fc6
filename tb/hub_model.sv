// =============================================================================
// hub_model.sv : bus-controller hub model on msg_in and msg_out
// =============================================================================

module hub_model
  import acf_tb_pkg::*;
(
  input  logic                    clk,
  input  logic [63:0]             gptp_time,
  input  logic [63:0]             cycle,

  // Hub to bridge
  output logic [63:0]             in_data,
  output logic [4:0]              in_channel,
  output logic [7:0]              in_keep,
  output logic                    in_first,
  output logic                    in_last,
  output logic                    in_valid,
  input  logic                    in_credit,
  input  logic                    in_bridge_up,
  output logic                    in_hub_up,

  // Bridge to hub
  input  logic [63:0]             out_data,
  input  logic [4:0]              out_channel,
  input  logic [7:0]              out_keep,
  input  logic                    out_first,
  input  logic                    out_last,
  input  logic                    out_valid,
  output logic [NUM_CHANNELS-1:0] out_credit,
  input  logic                    out_bridge_up,
  output logic                    out_hub_up
);

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic [4:0]  channel;
    logic        first;
    logic        last;
    logic [15:0] gap;
    logic [31:0] index;
  } in_word_t;

  // ---------------------------------------------------------------------------
  // Hub to bridge state
  // ---------------------------------------------------------------------------
  in_word_t  in_queue [$];
  int        in_credits = 0;
  int        in_gap = 0;
  bit        in_partial = 0;
  int        in_index = -1;
  int        in_words = 0;
  int        in_done = -1;
  int        in_down_cycles = 0;
  int        in_sent_index = -1;
  bit        in_level = 1'b1;
  bit        in_level_next = 1'b1;
  in_word_t  in_word_next;
  bit        in_valid_next = 1'b0;

  // ---------------------------------------------------------------------------
  // Bridge to hub state
  // ---------------------------------------------------------------------------
  int                 outstanding [NUM_CHANNELS];
  bit                 held [NUM_CHANNELS];
  int                 granted [NUM_CHANNELS];
  int                 cap = 32;
  bit                 out_level = 1'b1;
  int                 out_down_cycles = 0;
  bit                 out_busy = 0;
  int                 out_current = 0;
  int                 out_count = 0;
  int                 out_expected_words = 0;
  longint             out_first_cycle = 0;
  logic [11:0][63:0]  out_words = '0;
  logic [11:0][7:0]   out_keeps = '0;
  int                 out_seen_channel = -1;
  int                 out_seen_words = 0;
  int                 out_dropped = 0;
  bit                 out_level_next = 1'b1;
  logic [NUM_CHANNELS-1:0] credit_next = '0;

  initial begin
    in_data = '0;
    in_channel = '0;
    in_keep = '0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_valid = 1'b0;
    in_hub_up = 1'b1;
    out_credit = '0;
    out_hub_up = 1'b1;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      outstanding[channel] = 0;
      held[channel] = 0;
      granted[channel] = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Controls from the sequencer
  // ---------------------------------------------------------------------------
  function automatic void push_word(input logic [63:0] data, input logic [7:0] keep,
                                    input int channel, input bit first, input bit last,
                                    input int gap, input int index);
    in_word_t word;
    word.data = data;
    word.keep = keep;
    word.channel = 5'(channel);
    word.first = first;
    word.last = last;
    word.gap = 16'(gap);
    word.index = index;
    in_queue.push_back(word);
  endfunction

  function automatic void set_hold(input int channel, input bit value);
    held[channel] = value;
  endfunction

  // Credits given one per cycle on a held channel, and no more
  function automatic void grant(input int channel, input int count);
    granted[channel] += count;
  endfunction

  // Applied at the next falling edge with the other outputs
  function automatic void set_level(input int link, input bit value);
    if (link == 0) begin
      in_level_next = value;
    end else begin
      out_level_next = value;
    end
  endfunction

  function automatic bit in_idle();
    return in_queue.size() == 0 && !in_valid && !in_valid_next;
  endfunction

  function automatic bit backlog();
    return in_queue.size() != 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Hub to bridge
  // ---------------------------------------------------------------------------
  always @(posedge clk) if (judging) begin
    in_word_t word;

    in_down_cycles = in_level ? 0 : in_down_cycles + 1;

    // Word taken by the bridge at this edge
    if (in_valid && in_first && in_level && in_bridge_up) begin
      frame_scoreboard::note_sent(in_sent_index, gptp_time);
    end

    // Credits
    if (in_credit && !in_bridge_up) begin
      `BENCH_ERROR(("msg_in: credit while msg_in_bridge_up is low"));
    end
    if (in_credit && in_down_cycles > 4) begin
      `BENCH_ERROR(("msg_in: credit %0d cycles after msg_in_hub_up fell", in_down_cycles));
    end
    if (!in_level || !in_bridge_up) begin
      in_credits = 0;
      if (in_partial) begin
        while (in_queue.size() > 0) begin
          word = in_queue.pop_front();
          if (word.last) begin
            break;
          end
        end
        in_partial = 0;
      end
    end else if (in_credit) begin
      in_credits++;
      if (in_credits > INGRESS_WORDS) begin
        `BENCH_ERROR(("msg_in: the hub holds %0d credits for a buffer of %0d words", in_credits, INGRESS_WORDS));
      end
    end

    // Next word
    if (in_gap > 0) begin
      in_gap--;
    end
    if (in_level && in_bridge_up && in_credits > 0 && in_queue.size() > 0 &&
        !(in_queue[0].first && in_gap > 0)) begin
      word = in_queue.pop_front();
      in_credits--;
      in_valid_next = 1'b1;
      in_word_next = word;
      in_partial = !word.last;
      if (word.first) begin
        in_index = int'(word.index);
        in_words = 0;
      end
      in_sent_index = int'(word.index);
      in_words++;
      if (word.last) begin
        in_done = int'(word.index);
        if (in_queue.size() > 0) begin
          in_gap = int'(in_queue[0].gap);
        end
      end
    end else begin
      in_valid_next = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Bridge to hub
  // ---------------------------------------------------------------------------
  always @(posedge clk) if (judging) begin
    int channel;

    out_down_cycles = out_level ? 0 : out_down_cycles + 1;
    channel = int'(out_channel);

    // The link restarts from the levels
    if (!out_level || !out_bridge_up) begin
      if (out_busy) begin
        out_dropped++;
      end
      out_busy = 0;
      for (int index = 0; index < NUM_CHANNELS; index++) begin
        outstanding[index] = 0;
        granted[index] = 0;
      end
    end

    if (out_valid && !out_bridge_up) begin
      `BENCH_ERROR(("msg_out: valid while msg_out_bridge_up is low"));
    end
    if (out_valid && out_down_cycles > 4) begin
      `BENCH_ERROR(("msg_out: valid %0d cycles after msg_out_hub_up fell", out_down_cycles));
    end

    // Words
    if (out_valid && out_level && out_bridge_up) begin
      if (channel >= NUM_CHANNELS) begin
        `BENCH_ERROR(("msg_out: word on channel %0d", channel));
      end else begin
        outstanding[channel]--;
        if (outstanding[channel] < 0) begin
          `BENCH_ERROR(("msg_out: word on channel %0d without credit", channel));
        end
        if (out_first) begin
          if (out_busy) begin
            `BENCH_ERROR(("msg_out: channel %0d starts a message inside one of channel %0d", channel, out_current));
          end
          out_busy = 1;
          out_current = channel;
          out_count = 0;
          out_first_cycle = longint'(cycle);
          out_expected_words = message_words(out_data);
          if (out_keep != 8'hFF) begin
            `BENCH_ERROR(("msg_out: descriptor keep %02h", out_keep));
          end
          if (outstanding[channel] + 1 < out_expected_words) begin
            `BENCH_ERROR(("msg_out: channel %0d message of %0d words started with %0d words of credit",
                          channel, out_expected_words, outstanding[channel] + 1));
          end
        end else if (!out_busy) begin
          `BENCH_ERROR(("msg_out: channel %0d word outside a message", channel));
        end else if (channel != out_current) begin
          `BENCH_ERROR(("msg_out: channel %0d word inside a message of channel %0d", channel, out_current));
        end
        if (out_busy) begin
          if (out_count == 12) begin
            `BENCH_ERROR(("msg_out: channel %0d message runs past 12 words", channel));
            out_count = 11;
          end
          out_words[out_count] = out_data;
          out_keeps[out_count] = out_keep;
          out_count++;
          out_seen_channel = channel;
          out_seen_words = out_count;
          if (out_last) begin
            out_busy = 0;
            egress_scoreboard::check_message(channel, out_count, out_words, out_keeps, out_first_cycle);
            out_words = '0;
            out_keeps = '0;
          end
        end
      end
    end else if (out_busy && out_level && out_bridge_up) begin
      `BENCH_ERROR(("msg_out: channel %0d message paused after %0d words", out_current, out_count));
    end

    // Credits, one word per channel and cycle up to the cap
    for (int index = 0; index < NUM_CHANNELS; index++) begin
      if (out_level && out_bridge_up && (!held[index] || granted[index] > 0) && outstanding[index] < cap) begin
        credit_next[index] = 1'b1;
        outstanding[index]++;
        if (held[index]) begin
          granted[index]--;
        end
      end else begin
        credit_next[index] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs change on the falling edge
  // ---------------------------------------------------------------------------
  // A flop behind a clock gate would see a value set at the rising edge that
  // samples it, so every input of the design moves half a cycle later.
  always @(negedge clk) begin
    in_valid = in_valid_next;
    if (in_valid_next) begin
      in_data = in_word_next.data;
      in_keep = in_word_next.keep;
      in_channel = in_word_next.channel;
      in_first = in_word_next.first;
      in_last = in_word_next.last;
    end
    out_credit = credit_next;
    in_level = in_level_next;
    in_hub_up = in_level_next;
    out_level = out_level_next;
    out_hub_up = out_level_next;
  end

endmodule
