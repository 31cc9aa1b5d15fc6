// =============================================================================
// axis_source.sv : receive MAC model, AXI4-Stream master
// =============================================================================

module axis_source #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic [63:0] gptp_time,
  input  logic        measure,
  output logic [63:0] tdata,
  output logic [7:0]  tkeep,
  output logic        tlast,
  output logic        tvalid,
  input  logic        tready
);

  import acf_tb_pkg::*;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [31:0] tag;
    logic [63:0] deadline;
    logic [7:0]  index;
  } word_t;

  word_t  queue [$];
  bit     in_frame = 0;
  bit     ready_seen = 0;
  int     reset_cycles = 0;
  int     core_reset_cycles = 0;
  int     done_tag = 0;
  int     done_words = 0;
  int     frames_cut = 0;
  longint offered = 0;
  longint accepted = 0;

  logic        valid_next = 1'b0;
  logic [63:0] data_next = '0;
  logic [7:0]  keep_next = '0;
  logic        last_next = 1'b0;

  initial begin
    tdata = '0;
    tkeep = '0;
    tlast = 1'b0;
    tvalid = 1'b0;
  end

  function automatic void push(input logic [63:0] data, input logic [7:0] keep, input bit last,
                               input int tag, input logic [63:0] deadline, input int index);
    word_t word;
    word.data = data;
    word.keep = keep;
    word.last = last;
    word.tag = tag;
    word.deadline = deadline;
    word.index = 8'(index);
    queue.push_back(word);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !tvalid && !valid_next;
  endfunction

  always @(posedge clk) if (judging) begin
    word_t word;

    // Reset levels seen in this domain
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;

    // Handshake of the edge
    if (tvalid && measure) begin
      offered++;
    end
    if (tvalid && tready) begin
      word = queue.pop_front();
      done_tag = int'(word.tag);
      done_words = int'(word.index) + 1;
      in_frame = !word.last;
      if (measure) begin
        accepted++;
      end
      if (word.last && word.deadline != 0 && gptp_time > word.deadline) begin
        `BENCH_ERROR(("rx%0d: frame %0d ended at gPTP %0h, after %0h, so it may be due before it is queued",
                      PORT, word.tag, gptp_time, word.deadline));
      end
    end

    // tready against the resets
    if (tready && reset_cycles > 4) begin
      `BENCH_ERROR(("rx%0d: tready high %0d cycles into the port reset", PORT, reset_cycles));
    end
    if (tready && core_reset_cycles > 8) begin
      `BENCH_ERROR(("rx%0d: tready high %0d port cycles into the core reset", PORT, core_reset_cycles));
    end
    if (!rst_n || !core_rst_n) begin
      ready_seen = 0;
    end else if (tready) begin
      ready_seen = 1;
    end else if (ready_seen) begin
      `BENCH_ERROR(("rx%0d: tready fell while the port and the core were out of reset", PORT));
    end

    // The MAC shares the port reset and drops the rest of its frame
    if (!rst_n) begin
      if (in_frame) begin
        while (queue.size() > 0) begin
          word = queue.pop_front();
          if (word.last) begin
            break;
          end
        end
        in_frame = 0;
        frames_cut++;
      end
      valid_next = 1'b0;
    end else if (queue.size() > 0) begin
      valid_next = 1'b1;
      data_next = queue[0].data;
      keep_next = queue[0].keep;
      last_next = queue[0].last;
    end else begin
      valid_next = 1'b0;
    end
  end

  // Inputs of the design change on the falling edge. A flop behind a clock
  // gate would otherwise see a value set at the same rising edge.
  always @(negedge clk) begin
    tvalid = valid_next;
    tdata = data_next;
    tkeep = keep_next;
    tlast = last_next;
  end

endmodule
