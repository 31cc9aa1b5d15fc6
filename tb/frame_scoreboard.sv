// =============================================================================
// frame_scoreboard.sv : expected transmit frames and capture times
// =============================================================================

package frame_scoreboard;

  import acf_tb_pkg::*;

  frame_item_t    expected [TX_STREAMS][$];
  acf_item_t      messages [TX_STREAMS][$];
  bit             message_mode [TX_STREAMS];
  logic [7:0]     message_seq [TX_STREAMS];
  logic [63:0]    message_id [TX_STREAMS];
  logic [63:0]    last_capture [TX_STREAMS];
  logic [63:0]    sent_time [int];
  int             received [int];
  int             frames_seen = 0;
  int             skipped = 0;

  // frames_seen is not cleared here, for the reason given in
  // egress_scoreboard.
  function automatic void init();
    for (int stream = 0; stream < TX_STREAMS; stream++) begin
      expected[stream].delete();
      messages[stream].delete();
      message_mode[stream] = 0;
      message_seq[stream] = '0;
      message_id[stream] = '0;
      last_capture[stream] = '0;
    end
    sent_time.delete();
    received.delete();
    skipped = 0;
  endfunction

  function automatic void expect_frame(input int stream, input frame_item_t item);
    expected[stream].push_back(item);
  endfunction

  function automatic void expect_acf(input int stream, input acf_item_t item);
    messages[stream].push_back(item);
  endfunction

  function automatic void set_message_mode(input int stream, input int seq, input logic [63:0] id);
    if (seq < 0) begin
      while (messages[stream].size() != 0 && messages[stream][0].optional) begin
        void'(messages[stream].pop_front());
        skipped++;
      end
      if (messages[stream].size() != 0) begin
        `BENCH_ERROR(("tx: stream %0d still expects %0d ACF messages", stream, messages[stream].size()));
      end
      message_mode[stream] = 0;
    end else begin
      message_mode[stream] = 1;
      message_seq[stream] = 8'(seq);
      message_id[stream] = id;
    end
  endfunction

  // gPTP time on the pins while the descriptor word of a message was valid
  function automatic void note_sent(input int index, input logic [63:0] time_ns);
    sent_time[index] = time_ns;
  endfunction

  function automatic logic [63:0] read_be(input logic [15:0][63:0] words, input int first, input int count);
    logic [63:0] value = '0;
    for (int index = 0; index < count; index++) begin
      value = (value << 8) | 64'(frame_byte(words, first + index));
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Capture times of one ACF message at a byte offset
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] check_capture(input int stream, input int index,
                                                input logic [63:0] capture,
                                                input logic [63:0] now);
    if (!sent_time.exists(index)) begin
      `BENCH_ERROR(("tx: stream %0d carries hub message %0d, which was never sent", stream, index));
      return capture;
    end
    if (capture < sent_time[index] || capture > now) begin
      `BENCH_ERROR(("tx: stream %0d message %0d capture time %0h lies outside %0h to %0h",
                    stream, index, capture, sent_time[index], now));
    end
    if (capture < last_capture[stream]) begin
      `BENCH_ERROR(("tx: stream %0d message %0d capture time %0h is before the previous message's %0h",
                    stream, index, capture, last_capture[stream]));
    end
    last_capture[stream] = capture;
    return capture;
  endfunction

  // ---------------------------------------------------------------------------
  // Exact frames
  // ---------------------------------------------------------------------------
  function automatic bit same(input frame_item_t item, input int port, input int nbytes,
                              input logic [15:0][63:0] words);
    bit skip [128];
    if (int'(item.nbytes) != nbytes || int'(item.port) != port) begin
      return 0;
    end
    foreach (skip[index]) begin
      skip[index] = (index >= 12 && index < 16);
    end
    for (int message = 0; message < int'(item.nmsg); message++) begin
      for (int index = 4; index < 12; index++) begin
        skip[int'(item.offsets[message]) + index] = 1;
      end
    end
    for (int index = 0; index < nbytes; index++) begin
      if (!skip[index] && frame_byte(words, index) != frame_byte(item.words, index)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string describe(input int nbytes, input logic [15:0][63:0] words);
    string text = "";
    for (int index = 0; index < (nbytes + 7) / 8; index++) begin
      text = {text, $sformatf(" %016h", words[index])};
    end
    return text;
  endfunction

  function automatic void check_exact(input int port, input int stream, input int nbytes,
                                      input logic [15:0][63:0] words, input logic [63:0] now);
    int found = -1;
    frame_item_t item;
    logic [63:0] first;
    logic [31:0] avtp;
    for (int index = 0; index < expected[stream].size(); index++) begin
      if (same(expected[stream][index], port, nbytes, words)) begin
        found = index;
        break;
      end
      if ((expected[stream][index].flags & OPTIONAL) == 0) begin
        break;
      end
    end
    if (found < 0) begin
      if (expected[stream].size() == 0) begin
        `BENCH_ERROR(("tx%0d: unexpected frame of stream %0d, %0d bytes:%s", port, stream, nbytes,
                      describe(nbytes, words)));
      end else begin
        item = expected[stream][0];
        `BENCH_ERROR(("tx%0d: stream %0d frame differs from sequence %0d\n  seen    :%s\n  expected:%s",
                      port, stream, item.seq, describe(nbytes, words), describe(int'(item.nbytes), item.words)));
      end
      return;
    end
    item = expected[stream][found];
    for (int index = 0; index <= found; index++) begin
      void'(expected[stream].pop_front());
    end

    for (int message = 0; message < int'(item.nmsg); message++) begin
      logic [63:0] capture;
      capture = check_capture(stream, int'(item.msg_index[message]),
                              read_be(words, int'(item.offsets[message]) + 4, 8), now);
      if (message == 0) begin
        first = capture;
      end
    end
    avtp = 32'(read_be(words, 12, 4));
    if (avtp != 32'(first + 64'(item.transit))) begin
      `BENCH_ERROR(("tx%0d: stream %0d sequence %0d avtp_timestamp %08h, capture %0h plus transit %0h gives %08h",
                    port, stream, item.seq, avtp, first, item.transit, 32'(first + 64'(item.transit))));
    end
    if ((item.flags & TIMEOUT_CLOSE) != 0 && now < first + 64'(item.timeout)) begin
      `BENCH_ERROR(("tx%0d: stream %0d sequence %0d closed by timeout at %0h, before its deadline %0h",
                    port, stream, item.seq, now, first + 64'(item.timeout)));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Frames checked message by message
  // ---------------------------------------------------------------------------
  function automatic bit same_acf(input acf_item_t item, input int offset, input int nbytes,
                                  input logic [15:0][63:0] words);
    if (offset + int'(item.nbytes) > nbytes) begin
      return 0;
    end
    for (int index = 0; index < int'(item.nbytes); index++) begin
      if ((index < 4 || index >= 12) &&
          frame_byte(words, offset + index) != item.words[index / 8][8 * (index % 8) +: 8]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void check_messages(input int port, input int stream, input int nbytes,
                                         input logic [15:0][63:0] words, input logic [63:0] now);
    int offset = 24;
    logic [63:0] first = '0;
    logic [31:0] transit = '0;
    acf_item_t item;
    if (frame_byte(words, 0) != 8'h05 || frame_byte(words, 1) != 8'h81 ||
        frame_byte(words, 3) != 8'h00 || read_be(words, 16, 4) != 0 || read_be(words, 22, 2) != 0) begin
      `BENCH_ERROR(("tx%0d: stream %0d frame header is wrong:%s", port, stream, describe(nbytes, words)));
    end
    if (frame_byte(words, 2) != message_seq[stream]) begin
      `BENCH_ERROR(("tx%0d: stream %0d sequence_num %0d, expected %0d", port, stream,
                    frame_byte(words, 2), message_seq[stream]));
    end
    if (read_be(words, 4, 8) != message_id[stream]) begin
      `BENCH_ERROR(("tx%0d: stream %0d stream_id %016h, expected %016h", port, stream,
                    read_be(words, 4, 8), message_id[stream]));
    end
    if (int'(read_be(words, 20, 2)) != nbytes - 24) begin
      `BENCH_ERROR(("tx%0d: stream %0d stream_data_length %0d in a frame of %0d bytes", port, stream,
                    read_be(words, 20, 2), nbytes));
    end
    message_seq[stream]++;
    while (offset < nbytes) begin
      if (messages[stream].size() == 0) begin
        `BENCH_ERROR(("tx%0d: stream %0d frame carries more messages than were sent", port, stream));
        return;
      end
      // A message that the bridge may drop is passed over when the frame
      // does not carry it. Only the front of the list may be passed over.
      while (messages[stream].size() > 1 && messages[stream][0].optional &&
             !same_acf(messages[stream][0], offset, nbytes, words)) begin
        void'(messages[stream].pop_front());
        skipped++;
      end
      item = messages[stream].pop_front();
      if (int'(item.port) != port) begin
        `BENCH_ERROR(("tx%0d: stream %0d sent on the wrong port", port, stream));
      end
      for (int index = 0; index < int'(item.nbytes); index++) begin
        if ((index < 4 || index >= 12) &&
            frame_byte(words, offset + index) != item.words[index / 8][8 * (index % 8) +: 8]) begin
          `BENCH_ERROR(("tx%0d: stream %0d message %0d byte %0d is %02h, expected %02h", port, stream,
                        item.msg_index, index, frame_byte(words, offset + index),
                        item.words[index / 8][8 * (index % 8) +: 8]));
          return;
        end
      end
      if (offset == 24) begin
        first = check_capture(stream, int'(item.msg_index), read_be(words, offset + 4, 8), now);
        transit = item.transit;
      end else begin
        void'(check_capture(stream, int'(item.msg_index), read_be(words, offset + 4, 8), now));
      end
      offset += int'(item.nbytes);
    end
    if (offset != nbytes) begin
      `BENCH_ERROR(("tx%0d: stream %0d frame of %0d bytes ends inside a message", port, stream, nbytes));
    end
    if (32'(read_be(words, 12, 4)) != 32'(first + 64'(transit))) begin
      `BENCH_ERROR(("tx%0d: stream %0d avtp_timestamp %08h, expected %08h", port, stream,
                    32'(read_be(words, 12, 4)), 32'(first + 64'(transit))));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Entry from the transmit sinks
  // ---------------------------------------------------------------------------
  function automatic void check_frame(input int port, input int nwords,
                                      input logic [15:0][63:0] words, input logic [7:0] keep_last,
                                      input int tuser, input logic [63:0] now, input int epoch);
    int nbytes = 8 * (nwords - 1) + keep_bytes(keep_last);
    frames_seen++;
    if (!received.exists(epoch)) begin
      received[epoch] = 0;
    end
    received[epoch]++;
    if (nbytes > 128 || nbytes < 24) begin
      `BENCH_ERROR(("tx%0d: frame of %0d bytes", port, nbytes));
      return;
    end
    if (message_mode[tuser]) begin
      check_messages(port, tuser, nbytes, words, now);
    end else begin
      check_exact(port, tuser, nbytes, words, now);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  function automatic int strict_pending();
    int count = 0;
    for (int stream = 0; stream < TX_STREAMS; stream++) begin
      foreach (expected[stream][index]) begin
        if ((expected[stream][index].flags & OPTIONAL) == 0) begin
          count++;
        end
      end
      foreach (messages[stream][index]) begin
        count += int'(!messages[stream][index].optional);
      end
    end
    return count;
  endfunction

  function automatic void report_pending();
    for (int stream = 0; stream < TX_STREAMS; stream++) begin
      foreach (expected[stream][index]) begin
        if ((expected[stream][index].flags & OPTIONAL) == 0) begin
          $display("  tx stream %0d still expects sequence %0d (%0d bytes)", stream,
                   expected[stream][index].seq, expected[stream][index].nbytes);
        end
      end
      if (messages[stream].size() != 0) begin
        $display("  tx stream %0d still expects %0d ACF messages", stream, messages[stream].size());
      end
    end
  endfunction

  function automatic void flush();
    if (strict_pending() != 0) begin
      report_pending();
      `BENCH_ERROR(("tx: expected frames missing at a flush"));
    end
    for (int stream = 0; stream < TX_STREAMS; stream++) begin
      expected[stream].delete();
      last_capture[stream] = '0;
    end
  endfunction

  function automatic int received_in(input int epoch);
    return received.exists(epoch) ? received[epoch] : 0;
  endfunction

endpackage
