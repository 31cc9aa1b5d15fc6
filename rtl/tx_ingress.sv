// =============================================================================
// tx_ingress.sv : hub message ingress buffer and credit return
// =============================================================================

module tx_ingress
  import acf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        core_up,

  // Hub message port
  input  logic [63:0] msg_in_data,
  input  logic [4:0]  msg_in_channel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  msg_in_keep,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        msg_in_first,
  input  logic        msg_in_last,
  input  logic        msg_in_valid,
  output logic        msg_in_credit,
  input  logic        msg_in_hub_up,
  output logic        msg_in_hub_up_sync,

  // Descriptor port, read by the issue stage
  output logic [5:0]  commit_ptr,
  input  logic [4:0]  desc_index,
  output logic [17:0] desc_head,
  output logic [4:0]  desc_channel,
  output logic [3:0]  desc_count,

  // Oldest word, read by the assembly data path
  output logic [63:0] head_data,
  output logic [3:0]  head_count,
  input  logic [3:0]  free_words,

  output logic        drop_event
);

  localparam int         DEPTH             = 32;
  localparam logic [3:0] MAX_PAYLOAD_WORDS = 4'd11;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  logic [63:0] in_data;
  logic [4:0]  in_channel;
  logic        in_first;
  logic        in_last;
  logic        in_valid;
  logic        hub_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      hub_up   <= 1'b0;
    end else begin
      in_valid <= msg_in_valid;
      hub_up   <= msg_in_hub_up;
    end
  end

  always_ff @(posedge clk) begin
    in_data    <= msg_in_data;
    in_channel <= msg_in_channel;
    in_first   <= msg_in_first;
    in_last    <= msg_in_last;
  end

  assign msg_in_hub_up_sync = hub_up;

  // ---------------------------------------------------------------------------
  // Message framing
  // ---------------------------------------------------------------------------
  logic [5:0] write_ptr;
  logic [5:0] message_start;
  logic [3:0] payload_words;
  logic [4:0] message_channel;
  logic       in_message;
  logic       in_stray;
  logic [5:0] free_ptr;

  logic       word;
  logic       word_start;
  logic       word_next;
  logic       word_stray;
  logic       too_long;
  logic [5:0] start_index;
  logic       entry_write;
  logic [4:0] entry_index;
  logic       info_write;
  logic [4:0] info_index;
  logic [8:0] info_word;

  assign word        = in_valid && hub_up;
  assign word_start  = word && in_first;
  assign word_next   = word && !in_first && in_message;
  assign word_stray  = word && !in_first && !in_message;
  assign too_long    = word_next && payload_words == MAX_PAYLOAD_WORDS;
  assign start_index = in_message ? message_start : write_ptr;

  always_comb begin
    entry_write = 1'b0;
    entry_index = write_ptr[4:0];
    info_write  = 1'b0;
    info_index  = message_start[4:0];
    info_word   = {message_channel, payload_words + 4'd1};
    if (word_start) begin
      entry_write = 1'b1;
      entry_index = start_index[4:0];
      info_write  = in_last;
      info_index  = start_index[4:0];
      info_word   = {in_channel, 4'd0};
    end else if (word_next && !too_long) begin
      entry_write = 1'b1;
      info_write  = in_last;
    end
  end

  // A partial message is dropped by moving the write pointer back to its
  // descriptor. A stray run of words without a descriptor counts once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr     <= 6'd0;
      commit_ptr    <= 6'd0;
      message_start <= 6'd0;
      payload_words <= 4'd0;
      in_message    <= 1'b0;
      in_stray      <= 1'b0;
      drop_event    <= 1'b0;
    end else begin
      drop_event <= 1'b0;
      if (!hub_up) begin
        if (in_message) begin
          write_ptr  <= message_start;
          drop_event <= 1'b1;
        end
        in_message <= 1'b0;
        in_stray   <= 1'b0;
      end else if (word_start) begin
        drop_event    <= in_message;
        message_start <= start_index;
        write_ptr     <= start_index + 6'd1;
        payload_words <= 4'd0;
        in_message    <= !in_last;
        in_stray      <= 1'b0;
        if (in_last) begin
          commit_ptr <= start_index + 6'd1;
        end
      end else if (too_long) begin
        write_ptr  <= message_start;
        drop_event <= 1'b1;
        in_message <= 1'b0;
        in_stray   <= !in_last;
      end else if (word_next) begin
        write_ptr     <= write_ptr + 6'd1;
        payload_words <= payload_words + 4'd1;
        if (in_last) begin
          commit_ptr <= write_ptr + 6'd1;
          in_message <= 1'b0;
        end
      end else if (word_stray) begin
        drop_event <= !in_stray;
        in_stray   <= !in_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_start) begin
      message_channel <= in_channel;
    end
  end

  // ---------------------------------------------------------------------------
  // Storage, one clock gate per entry
  // ---------------------------------------------------------------------------
  wire [DEPTH-1:0][63:0] data_mem;
  wire [DEPTH-1:0][8:0]  info_mem;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        data_clk;
    logic        info_clk;
    logic        data_load;
    logic        info_load;
    logic [63:0] data_entry;
    logic [8:0]  info_entry;

    assign data_load = entry_write && entry_index == i;
    assign info_load = info_write && info_index == i;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_load),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    clock_gate u_info_gate (
      .clk         (clk),
      .enable      (info_load),
      .test_enable (test_enable),
      .gated_clk   (info_clk)
    );

    always_ff @(posedge data_clk) begin
      data_entry <= in_data;
    end

    always_ff @(posedge info_clk) begin
      info_entry <= info_word;
    end

    assign data_mem[i] = data_entry;
    assign info_mem[i] = info_entry;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] desc_word;
  logic [8:0]  head_info;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  desc_info;

  assign desc_word    = data_mem[desc_index];
  assign desc_info    = info_mem[desc_index];
  assign head_info    = info_mem[free_ptr[4:0]];
  assign desc_head    = {desc_word[23:22], desc_word[15:0]};
  assign desc_channel = desc_info[8:4];
  assign desc_count   = desc_info[3:0];
  assign head_data    = data_mem[free_ptr[4:0]];
  assign head_count   = head_info[3:0];

  // ---------------------------------------------------------------------------
  // Credits and link level
  // ---------------------------------------------------------------------------
  logic [5:0] credits_out;
  logic [6:0] committed_space;
  logic       grant;

  assign committed_space = {1'b0, write_ptr - free_ptr} + {1'b0, credits_out};
  assign grant           = core_up && hub_up && committed_space < 7'(DEPTH);

  // Every word that arrives used one credit, a stray or dropped one too
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_in_credit    <= 1'b0;
      credits_out      <= 6'd0;
      free_ptr         <= 6'd0;
    end else begin
      msg_in_credit    <= grant;
      free_ptr         <= free_ptr + {2'd0, free_words};
      if (!hub_up) begin
        credits_out <= 6'd0;
      end else begin
        credits_out <= credits_out + {5'd0, grant} - {5'd0, word};
      end
    end
  end

endmodule
