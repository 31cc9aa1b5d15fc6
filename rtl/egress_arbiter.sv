// =============================================================================
// egress_arbiter.sv : credit-checked round robin onto msg_out_
// =============================================================================

module egress_arbiter
  import acf_pkg::*;
#(
  parameter int NUM_CHANNELS = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [NUM_CHANNELS-1:0]    head_valid,
  input  logic [NUM_CHANNELS-1:0]    head_first,
  input  logic [NUM_CHANNELS*4-1:0]  head_words,
  input  logic [NUM_CHANNELS*64-1:0] head_data,
  input  logic [NUM_CHANNELS*8-1:0]  head_keep,
  input  logic [NUM_CHANNELS-1:0]    head_last,
  output logic [NUM_CHANNELS-1:0]    pop,

  output logic [63:0]                msg_out_data,
  output logic [CHANNEL_BITS-1:0]    msg_out_channel,
  output logic [7:0]                 msg_out_keep,
  output logic                       msg_out_first,
  output logic                       msg_out_last,
  output logic                       msg_out_valid,
  input  logic [NUM_CHANNELS-1:0]    msg_out_credit,
  input  logic                       msg_out_hub_up,
  output logic                       msg_out_hub_up_sync,

  input  logic                       drop_valid,
  input  logic [CHANNEL_BITS-1:0]    drop_channel,

  input  logic                       cfg_req,
  input  logic                       cfg_write,
  input  logic [15:0]                cfg_addr,
  input  logic [31:0]                cfg_wdata,
  output logic                       cfg_done,
  output logic                       cfg_error,
  output logic [31:0]                cfg_rdata
);

  // ---------------------------------------------------------------------------
  // Port registers and link level
  // ---------------------------------------------------------------------------
  logic [NUM_CHANNELS-1:0] credit_pulse;
  logic                    hub_up;

  always_ff @(posedge clk) begin
    credit_pulse <= msg_out_credit;
    hub_up       <= msg_out_hub_up;
  end

  assign msg_out_hub_up_sync = hub_up;

  // ---------------------------------------------------------------------------
  // Eligible heads: a first word whose whole message is covered by credit
  // ---------------------------------------------------------------------------
  logic [5:0]              credit [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] eligible;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      eligible[c] = hub_up && head_valid[c] && head_first[c] && credit[c] >= {2'b00, head_words[4*c +: 4]};
    end
  end

  // ---------------------------------------------------------------------------
  // Round robin
  // ---------------------------------------------------------------------------
  function automatic logic [NUM_CHANNELS-1:0] lowest(input logic [NUM_CHANNELS-1:0] request);
    logic [NUM_CHANNELS-1:0] taken;
    logic                    seen;
    taken = '0;
    seen  = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      taken[c] = request[c] && !seen;
      seen     = seen || request[c];
    end
    return taken;
  endfunction

  function automatic logic [NUM_CHANNELS-1:0] above(input logic [NUM_CHANNELS-1:0] granted);
    logic [NUM_CHANNELS-1:0] mask;
    logic                    seen;
    mask = '0;
    seen = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      mask[c] = seen;
      seen    = seen || granted[c];
    end
    return mask;
  endfunction

  logic [NUM_CHANNELS-1:0] above_last;
  logic [NUM_CHANNELS-1:0] eligible_above;
  logic [NUM_CHANNELS-1:0] pick;

  assign eligible_above = eligible & above_last;
  assign pick           = eligible_above != '0 ? lowest(eligible_above) : lowest(eligible);

  // ---------------------------------------------------------------------------
  // Message in progress
  // ---------------------------------------------------------------------------
  logic                    active;
  logic                    cutting;
  logic [NUM_CHANNELS-1:0] current;
  logic [NUM_CHANNELS-1:0] select;
  logic                    grant;
  logic                    current_valid;
  logic                    select_last;
  logic                    send;
  logic                    discard;
  logic                    cut_start;

  assign grant         = !active && eligible != '0;
  assign select        = active ? current : pick;
  assign current_valid = (head_valid & current) != '0;
  assign select_last   = (head_last & select) != '0;

  // A message cut by the hub link going down is read out and not sent
  assign send      = grant || (active && !cutting && hub_up && current_valid);
  assign discard   = active && (cutting || !hub_up) && current_valid;
  assign cut_start = active && !cutting && !hub_up;
  assign pop       = (send || discard) ? select : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      cutting    <= 1'b0;
      above_last <= '0;
    end else begin
      if (grant) begin
        active     <= !select_last;
        above_last <= above(pick);
      end else if ((send || discard) && select_last) begin
        active <= 1'b0;
      end
      if (cut_start) begin
        cutting <= 1'b1;
      end else if (!active) begin
        cutting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      current <= pick;
    end
  end

  // ---------------------------------------------------------------------------
  // Credit counters, one word per credit pulse
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (!rst_n || !hub_up) begin
        credit[c] <= 6'd0;
      end else begin
        credit[c] <= credit[c] + {5'd0, credit_pulse[c]}
                     - ((grant && pick[c]) ? {2'b00, head_words[4*c +: 4]} : 6'd0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  logic [63:0]             out_data;
  logic [7:0]              out_keep;
  logic [CHANNEL_BITS-1:0] out_channel;

  always_comb begin
    out_data    = '0;
    out_keep    = '0;
    out_channel = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      out_data    = out_data | (select[c] ? head_data[64*c +: 64] : 64'd0);
      out_keep    = out_keep | (select[c] ? head_keep[8*c +: 8] : 8'd0);
      out_channel = out_channel | (select[c] ? CHANNEL_BITS'(c) : '0);
    end
  end

  // The descriptor keep field holds the word count, so it is set back to all ones
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_out_valid   <= 1'b0;
      msg_out_data    <= '0;
      msg_out_keep    <= '0;
      msg_out_channel <= '0;
      msg_out_first   <= 1'b0;
      msg_out_last    <= 1'b0;
    end else begin
      msg_out_valid   <= send;
      msg_out_data    <= out_data;
      msg_out_keep    <= grant ? 8'hFF : out_keep;
      msg_out_channel <= out_channel;
      msg_out_first   <= grant;
      msg_out_last    <= select_last;
    end
  end

  // ---------------------------------------------------------------------------
  // CHANNEL_DROPS counters, 16-bit saturating
  // ---------------------------------------------------------------------------
  logic [15:0] drops [NUM_CHANNELS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      logic [1:0]  increment;
      logic [16:0] sum;
      increment = {1'b0, drop_valid && drop_channel == CHANNEL_BITS'(c)} + {1'b0, cut_start && current[c]};
      sum       = {1'b0, drops[c]} + {15'd0, increment};
      if (!rst_n) begin
        drops[c] <= 16'd0;
      end else begin
        drops[c] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration access, CHANNEL_DROPS read-only
  // ---------------------------------------------------------------------------
  logic [5:0]  cfg_index;
  logic        cfg_mapped;
  logic [15:0] cfg_count;

  assign cfg_index  = cfg_addr[7:2];
  assign cfg_mapped = {2'b00, cfg_index} < 8'(NUM_CHANNELS);

  always_comb begin
    cfg_count = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      cfg_count = cfg_count | (cfg_index == 6'(c) ? drops[c] : 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done  <= 1'b0;
      cfg_error <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done  <= cfg_req;
      cfg_error <= cfg_req && !cfg_mapped;
      cfg_rdata <= (cfg_req && cfg_mapped && !cfg_write) ? {16'd0, cfg_count} : 32'd0;
    end
  end

endmodule
