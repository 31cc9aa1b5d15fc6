// =============================================================================
// cfg_decode.sv : core-side register decode, global registers, counters
// =============================================================================

module cfg_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Crossing, core side
  input  logic        core_start,
  input  logic        core_write,
  input  logic [15:0] core_addr,
  input  logic [31:0] core_wdata,
  output logic        core_done,
  output logic        core_error,
  output logic [31:0] core_rdata,

  // Configuration bus
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  output logic        rx_cfg_req,
  input  logic        rx_cfg_done,
  input  logic        rx_cfg_error,
  input  logic [31:0] rx_cfg_rdata,
  output logic        release_cfg_req,
  input  logic        release_cfg_done,
  input  logic        release_cfg_error,
  input  logic [31:0] release_cfg_rdata,
  output logic        tx_cfg_req,
  input  logic        tx_cfg_done,
  input  logic        tx_cfg_error,
  input  logic [31:0] tx_cfg_rdata,

  // Counter events
  input  logic [7:0]  rx_events,
  input  logic [4:0]  release_events,
  input  logic [6:0]  tx_events,

  // Status
  input  logic [7:0]  heap_count,
  input  logic [3:0]  heap_max_op,
  input  logic        msg_in_hub_up_sync,
  input  logic        msg_out_hub_up_sync,
  input  logic [1:0]  tx_stalled,
  output logic [23:0] tx_stall_limit
);

  import acf_pkg::*;

  localparam logic [1:0]  IDLE              = 2'd0;
  localparam logic [1:0]  DECODE            = 2'd1;
  localparam logic [1:0]  WAIT              = 2'd2;

  localparam logic [23:0] STALL_LIMIT_RESET = 24'h00FFFF;
  localparam logic [7:0]  WAIT_LIMIT        = 8'hFF;

  // Kept in its written encoding, as the flow synthesizes it without

  // state machine recoding

  (* fsm_encoding = "none" *)

  logic [1:0]            state;
  logic                  local_region;
  logic                  release_region;
  logic                  rx_region;
  logic                  tx_region;
  logic                  group_region;
  logic                  pending_rx;
  logic                  pending_release;
  logic                  pending_tx;
  logic [7:0]            wait_count;
  logic                  group_done;
  logic                  timeout;
  logic                  local_done;
  logic                  local_error;
  logic [31:0]           local_rdata;
  logic [7:0]            local_offset;
  logic                  counter_hit;
  logic [4:0]            counter_index;
  logic [15:0]           counter_selected;
  logic [COUNTERS-1:0]   events;
  logic [COUNTERS-1:0]   event_pulse;
  logic [COUNTERS*16-1:0] counter_values;

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------
  // core_start follows the synchronized request, and the crossing holds these
  // inputs stable around it, so they are taken here with no logic in front.
  always_ff @(posedge clk) begin
    if (core_start) begin
      cfg_write <= core_write;
      cfg_addr  <= core_addr;
      cfg_wdata <= core_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Region decode
  // ---------------------------------------------------------------------------
  assign local_region   = cfg_addr[15:8] == 8'h00;
  assign release_region = cfg_addr[15:8] == 8'h01;
  assign rx_region      = cfg_addr[15:12] == 4'h1;
  assign tx_region      = cfg_addr[15:13] == 3'b001;
  assign group_region   = release_region | rx_region | tx_region;

  // ---------------------------------------------------------------------------
  // Request sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      pending_rx      <= 1'b0;
      pending_release <= 1'b0;
      pending_tx      <= 1'b0;
      rx_cfg_req      <= 1'b0;
      release_cfg_req <= 1'b0;
      tx_cfg_req      <= 1'b0;
      wait_count      <= '0;
    end else begin
      rx_cfg_req      <= 1'b0;
      release_cfg_req <= 1'b0;
      tx_cfg_req      <= 1'b0;
      case (state)
        IDLE: begin
          if (core_start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          wait_count      <= '0;
          pending_rx      <= rx_region;
          pending_release <= release_region;
          pending_tx      <= tx_region;
          rx_cfg_req      <= rx_region;
          release_cfg_req <= release_region;
          tx_cfg_req      <= tx_region;
          state           <= group_region ? WAIT : IDLE;
        end
        WAIT: begin
          wait_count <= wait_count + 8'd1;
          if (group_done | timeout) begin
            pending_rx      <= 1'b0;
            pending_release <= 1'b0;
            pending_tx      <= 1'b0;
            state           <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Answer to the crossing
  // ---------------------------------------------------------------------------
  // An answer from a group that is not waited for is ignored. That covers a
  // group answering after the timeout has already closed its request.
  assign group_done = (pending_rx & rx_cfg_done) |
                      (pending_release & release_cfg_done) |
                      (pending_tx & tx_cfg_done);

  assign timeout    = (state == WAIT) & (wait_count == WAIT_LIMIT);
  assign local_done = (state == DECODE) & !group_region;
  assign core_done  = local_done | ((state == WAIT) & (group_done | timeout));

  // The pending flags are one-hot, so the answer is an AND-OR of the sources.
  always_comb begin
    core_error = timeout & !group_done;
    core_rdata = '0;
    if (state == DECODE) begin
      core_error = core_error | !local_region | local_error;
      core_rdata = core_rdata | local_rdata;
    end
    if (pending_rx & rx_cfg_done) begin
      core_error = core_error | rx_cfg_error;
      core_rdata = core_rdata | rx_cfg_rdata;
    end
    if (pending_release & release_cfg_done) begin
      core_error = core_error | release_cfg_error;
      core_rdata = core_rdata | release_cfg_rdata;
    end
    if (pending_tx & tx_cfg_done) begin
      core_error = core_error | tx_cfg_error;
      core_rdata = core_rdata | tx_cfg_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Global registers
  // ---------------------------------------------------------------------------
  assign local_offset  = cfg_addr[7:0];

  // Counters sit at 0x40 to 0x8C, so the index is bit 7 over bits 5:2.
  assign counter_hit   = (local_offset[7:6] == 2'b01) | ((local_offset[7:6] == 2'b10) & (local_offset[5:4] == 2'b00));
  assign counter_index = {local_offset[7], local_offset[5:2]};

  always_comb begin
    counter_selected = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_index == 5'(i)) begin
        counter_selected = counter_values[16*i +: 16];
      end
    end
  end

  always_comb begin
    local_error = 1'b0;
    local_rdata = '0;
    if (local_offset == REG_ID[7:0]) begin
      local_rdata = ID_VALUE;
    end else if (local_offset == REG_STATUS[7:0]) begin
      local_rdata = {20'd0, tx_stalled, msg_out_hub_up_sync, msg_in_hub_up_sync, heap_count};
    end else if (local_offset == REG_HEAP_MAX_OP[7:0]) begin
      local_rdata = {28'd0, heap_max_op};
    end else if (local_offset == REG_TX_STALL_LIMIT[7:0]) begin
      local_rdata = {8'd0, tx_stall_limit};
    end else if (counter_hit) begin
      local_rdata = {16'd0, counter_selected};
    end else begin
      local_error = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_stall_limit <= STALL_LIMIT_RESET;
    end else if ((state == DECODE) & cfg_write & (cfg_addr == REG_TX_STALL_LIMIT)) begin
      tx_stall_limit <= cfg_wdata[23:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------
  // Events are registered first because they come from every corner of the
  // die and drive clock-gate enables here.
  assign events = {tx_events, release_events, rx_events};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pulse <= '0;
    end else begin
      event_pulse <= events;
    end
  end

  // Each counter has its own clock gate, opened for a count or for the reset,
  // since the synchronous clear needs a clock edge.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_enable;
    logic        counter_clk;
    logic [15:0] value;

    assign counter_enable = !rst_n | (event_pulse[i] & !(&value));

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (counter_enable),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 16'd1;
      end
    end

    assign counter_values[16*i +: 16] = value;
  end

endmodule
