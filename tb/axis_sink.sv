// =============================================================================
// axis_sink.sv : transmit MAC model, AXI4-Stream slave
// =============================================================================

module axis_sink #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic [31:0] core_epoch,
  input  logic [63:0] gptp_time,
  input  logic        measure,
  input  logic        backlog,
  input  logic [63:0] tdata,
  input  logic [7:0]  tkeep,
  input  logic        tlast,
  input  logic [4:0]  tuser,
  input  logic        tvalid,
  output logic        tready
);

  import acf_tb_pkg::*;

  localparam int MODE_READY  = 0;
  localparam int MODE_HOLD   = 1;
  localparam int MODE_TOGGLE = 2;
  localparam int MODE_RANDOM = 3;
  localparam int MODE_SLOW   = 4;
  localparam int LAST_HOLD   = 5;

  int                mode = MODE_READY;
  logic [63:0]       random_state = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0]       random_word = '0;
  logic [15:0][63:0] words = '0;
  int                count = 0;
  int                frame_user = 0;
  logic [63:0]       start_time = '0;
  int                start_epoch = 0;
  bit                in_frame = 0;
  bit                start_offered = 0;
  bit                waiting = 0;
  logic [77:0]       waiting_word = '0;
  int                reset_cycles = 0;
  int                core_reset_cycles = 0;
  int                frames = 0;
  int                frames_cut = 0;
  int                words_in_frame = 0;
  int                taken_word = 0;
  int                hold_count = 0;
  bit                measure_started = 0;
  longint            word_cycles = 0;
  longint            ready_cycles = 0;
  logic              ready_next = 1'b1;

  initial begin
    tready = 1'b1;
  end

  function automatic void set_mode(input int value, input logic [63:0] seed);
    mode = value;
    random_state = seed | 64'd1;
  endfunction

  always @(posedge clk) if (judging) begin
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;

    // The MAC shares rst_tx_n. It still takes the words offered before the
    // domain enters reset, up to 4 cycles, and drops a frame that tvalid
    // leaves unfinished.
    taken_word = 0;
    if (!rst_n && !tvalid) begin
      if (in_frame) begin
        frames_cut++;
      end
      in_frame = 0;
      words_in_frame = 0;
      start_offered = 0;
    end
    if (!rst_n) begin
      waiting = 0;
    end
    if (tvalid && reset_cycles > 4) begin
      `BENCH_ERROR(("tx%0d: tvalid high %0d cycles into rst_tx_n", PORT, reset_cycles));
    end

    // A word once offered stays until it is taken
    if (waiting && rst_n) begin
      if (!tvalid) begin
        `BENCH_ERROR(("tx%0d: tvalid fell before the word was accepted", PORT));
      end else if ({tdata, tkeep, tlast, tuser} != waiting_word) begin
        `BENCH_ERROR(("tx%0d: word changed while tready was low", PORT));
      end
    end
    waiting = tvalid && !tready && rst_n;
    waiting_word = {tdata, tkeep, tlast, tuser};

    // Frames go out whole, and none starts while the core is in reset
    if (in_frame && !tvalid && rst_n) begin
      `BENCH_ERROR(("tx%0d: tvalid fell inside a frame after %0d words", PORT, count));
    end
    if (tvalid && !in_frame && !start_offered && rst_n) begin
      start_offered = 1;
      if (core_reset_cycles > 8) begin
        `BENCH_ERROR(("tx%0d: a frame started %0d port cycles into the core reset", PORT, core_reset_cycles));
      end
    end

    // Words
    if (tvalid && tready) begin
      if (!in_frame) begin
        in_frame = 1;
        start_offered = 0;
        count = 0;
        frame_user = int'(tuser);
        start_time = gptp_time;
        start_epoch = int'(core_epoch);
      end else if (int'(tuser) != frame_user) begin
        `BENCH_ERROR(("tx%0d: tuser changed from %0d to %0d inside a frame", PORT, frame_user, tuser));
      end
      if (count == 16) begin
        `BENCH_ERROR(("tx%0d: frame of stream %0d runs past 16 words", PORT, frame_user));
        count = 15;
      end
      words[count] = tdata;
      count++;
      words_in_frame = count;
      taken_word = count;
      if (!tlast && tkeep != 8'hFF) begin
        `BENCH_ERROR(("tx%0d: tkeep %02h before the last word", PORT, tkeep));
      end
      if (measure) begin
        word_cycles++;
        measure_started = 1;
      end
      if (tlast) begin
        if (tkeep != 8'h0F && tkeep != 8'hFF) begin
          `BENCH_ERROR(("tx%0d: last tkeep %02h, frames are whole quadlets", PORT, tkeep));
        end
        in_frame = 0;
        words_in_frame = 0;
        frames++;
        frame_scoreboard::check_frame(PORT, count, words, tkeep, frame_user, start_time, start_epoch);
        words = '0;
      end
    end

    // Cycles in which a frame is ready or sent, for the line-rate figure
    if (measure && measure_started && tready && (tvalid || backlog)) begin
      ready_cycles++;
    end

    case (mode)
      MODE_READY:  ready_next = 1'b1;
      MODE_HOLD:   ready_next = 1'b0;
      MODE_TOGGLE: ready_next = !tready;

      // Each word waits a cycle before it is taken, the last word LAST_HOLD
      MODE_SLOW: begin
        if (tvalid && !tready && rst_n) begin
          hold_count++;
          ready_next = !tlast || hold_count >= LAST_HOLD;
        end else begin
          hold_count = 0;
          ready_next = 1'b0;
        end
      end

      default: begin
        random_word = next_random(random_state);
        ready_next = random_word[17];
      end
    endcase
  end

  // tready changes on the falling edge, away from the edge that samples it
  always @(negedge clk) begin
    tready = ready_next;
  end

endmodule
