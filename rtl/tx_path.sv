// =============================================================================
// tx_path.sv : transmit group, hub messages to AVTP frames
// =============================================================================

module tx_path
  import acf_pkg::*;
#(
  parameter int NUM_CHANNELS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] gptp_now,
  input  logic        gptp_step,
  input  logic        test_enable,
  input  logic        core_up,

  // Configuration bus
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata,

  // Counters and status
  output logic [6:0]  tx_events,
  output logic [1:0]  tx_stalled,
  output logic        msg_in_hub_up_sync,
  input  logic [23:0] tx_stall_limit,

  // Hub to bridge messages
  input  logic [63:0] msg_in_data,
  input  logic [4:0]  msg_in_channel,
  input  logic [7:0]  msg_in_keep,
  input  logic        msg_in_first,
  input  logic        msg_in_last,
  input  logic        msg_in_valid,
  output logic        msg_in_credit,
  input  logic        msg_in_hub_up,

  // Transmit ports
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  output logic [63:0] tx0_tdata,
  output logic [7:0]  tx0_tkeep,
  output logic        tx0_tlast,
  output logic [4:0]  tx0_tuser,
  output logic        tx0_tvalid,
  input  logic        tx0_tready,
  output logic [63:0] tx1_tdata,
  output logic [7:0]  tx1_tkeep,
  output logic        tx1_tlast,
  output logic [4:0]  tx1_tuser,
  output logic        tx1_tvalid,
  input  logic        tx1_tready
);

  // ---------------------------------------------------------------------------
  // Ingress buffer
  // ---------------------------------------------------------------------------
  logic [5:0]  commit_ptr;
  logic [4:0]  desc_index;
  logic [17:0] desc_head;
  logic [4:0]  desc_channel;
  logic [3:0]  desc_count;
  logic [63:0] head_data;
  logic [3:0]  head_count;
  logic [3:0]  free_words;
  logic        ingress_drop;

  tx_ingress u_tx_ingress (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .core_up            (core_up),
    .msg_in_data        (msg_in_data),
    .msg_in_channel     (msg_in_channel),
    .msg_in_keep        (msg_in_keep),
    .msg_in_first       (msg_in_first),
    .msg_in_last        (msg_in_last),
    .msg_in_valid       (msg_in_valid),
    .msg_in_credit      (msg_in_credit),
    .msg_in_hub_up      (msg_in_hub_up),
    .msg_in_hub_up_sync (msg_in_hub_up_sync),
    .commit_ptr         (commit_ptr),
    .desc_index         (desc_index),
    .desc_head          (desc_head),
    .desc_channel       (desc_channel),
    .desc_count         (desc_count),
    .head_data          (head_data),
    .head_count         (head_count),
    .free_words         (free_words),
    .drop_event         (ingress_drop)
  );

  // ---------------------------------------------------------------------------
  // Stream table
  // ---------------------------------------------------------------------------
  logic [TX_STREAMS*64-1:0]  stream_id;
  logic [TX_STREAMS*32-1:0]  stream_transit;
  logic [TX_STREAMS*24-1:0]  stream_timeout;
  logic [TX_STREAMS-1:0]     stream_port;
  logic [TX_STREAMS-1:0]     stream_enable;
  logic [NUM_CHANNELS-1:0]   map_valid;
  logic [NUM_CHANNELS*5-1:0] map_stream;
  logic                      cmd_valid;
  logic                      cmd_enable;
  logic [4:0]                cmd_stream;
  logic                      cmd_done;

  tx_stream_table #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_tx_stream_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_error      (cfg_error),
    .cfg_rdata      (cfg_rdata),
    .stream_id      (stream_id),
    .stream_transit (stream_transit),
    .stream_timeout (stream_timeout),
    .stream_port    (stream_port),
    .stream_enable  (stream_enable),
    .map_valid      (map_valid),
    .map_stream     (map_stream),
    .cmd_valid      (cmd_valid),
    .cmd_enable     (cmd_enable),
    .cmd_stream     (cmd_stream),
    .cmd_done       (cmd_done)
  );

  // ---------------------------------------------------------------------------
  // Packer
  // ---------------------------------------------------------------------------
  logic [TX_STREAMS-1:0]   frame_ready;
  logic [TX_STREAMS-1:0]   frame_port;
  logic [TX_STREAMS*5-1:0] frame_fill;
  logic [TX_STREAMS-1:0]   drain_clear;
  logic                    asm_read;
  logic [7:0]              asm_read_addr;
  logic                    asm_read_grant;
  logic [127:0]            asm_read_data;
  logic                    asm_read_valid;
  logic                    event_accepted;
  logic                    event_dropped;
  logic [1:0]              event_frames;
  logic                    event_timeout;

  tx_packer #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_tx_packer (
    .clk            (clk),
    .rst_n          (rst_n),
    .gptp_now       (gptp_now),
    .gptp_step      (gptp_step),
    .commit_ptr     (commit_ptr),
    .desc_index     (desc_index),
    .desc_head      (desc_head),
    .desc_channel   (desc_channel),
    .desc_count     (desc_count),
    .head_data      (head_data),
    .head_count     (head_count),
    .free_words     (free_words),
    .ingress_drop   (ingress_drop),
    .stream_id      (stream_id),
    .stream_transit (stream_transit),
    .stream_timeout (stream_timeout),
    .stream_port    (stream_port),
    .stream_enable  (stream_enable),
    .map_valid      (map_valid),
    .map_stream     (map_stream),
    .cmd_valid      (cmd_valid),
    .cmd_enable     (cmd_enable),
    .cmd_stream     (cmd_stream),
    .cmd_done       (cmd_done),
    .frame_ready    (frame_ready),
    .frame_port     (frame_port),
    .frame_fill     (frame_fill),
    .drain_clear    (drain_clear),
    .asm_read       (asm_read),
    .asm_read_addr  (asm_read_addr),
    .asm_read_grant (asm_read_grant),
    .asm_read_data  (asm_read_data),
    .asm_read_valid (asm_read_valid),
    .event_accepted (event_accepted),
    .event_dropped  (event_dropped),
    .event_frames   (event_frames),
    .event_timeout  (event_timeout)
  );

  // ---------------------------------------------------------------------------
  // Framer
  // ---------------------------------------------------------------------------
  logic [1:0]  fifo_write;
  logic [63:0] fifo_data;
  logic        fifo_last;
  logic        fifo_half;
  logic [4:0]  fifo_user;
  logic [1:0]  fifo_open;
  logic [5:0]  fifo0_free;
  logic [5:0]  fifo1_free;
  logic [1:0]  fifo_in_reset;
  logic [3:0]  fifo0_flushed;
  logic [3:0]  fifo1_flushed;
  logic        event_stall_discard;
  logic        event_flushed;

  tx_framer u_tx_framer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .tx_stall_limit      (tx_stall_limit),
    .frame_ready         (frame_ready),
    .frame_port          (frame_port),
    .frame_fill          (frame_fill),
    .drain_clear         (drain_clear),
    .asm_read            (asm_read),
    .asm_read_addr       (asm_read_addr),
    .asm_read_grant      (asm_read_grant),
    .asm_read_data       (asm_read_data),
    .asm_read_valid      (asm_read_valid),
    .fifo_write          (fifo_write),
    .fifo_data           (fifo_data),
    .fifo_last           (fifo_last),
    .fifo_half           (fifo_half),
    .fifo_user           (fifo_user),
    .fifo_open           (fifo_open),
    .fifo0_free          (fifo0_free),
    .fifo1_free          (fifo1_free),
    .fifo_in_reset       (fifo_in_reset),
    .fifo0_flushed       (fifo0_flushed),
    .fifo1_flushed       (fifo1_flushed),
    .tx_stalled          (tx_stalled),
    .event_stall_discard (event_stall_discard),
    .event_flushed       (event_flushed)
  );

  // ---------------------------------------------------------------------------
  // Transmit FIFOs
  // ---------------------------------------------------------------------------
  // Both FIFOs share the transmit domain's reset, seen in the core through
  // one synchronizer.
  logic tx_reset_seen_n;

  sync_bit #(.WIDTH(1)) u_sync_tx_reset (
    .clk (clk),
    .d   (rst_tx_n),
    .q   (tx_reset_seen_n)
  );

  tx_fifo u_tx_fifo0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .tx_reset_seen_n (tx_reset_seen_n),
    .write           (fifo_write[0]),
    .write_data      (fifo_data),
    .write_last      (fifo_last),
    .write_half      (fifo_half),
    .write_user      (fifo_user),
    .write_open      (fifo_open[0]),
    .free_words      (fifo0_free),
    .tx_in_reset     (fifo_in_reset[0]),
    .flushed_frames  (fifo0_flushed),
    .clk_tx          (clk_tx),
    .rst_tx_n        (rst_tx_n),
    .tx_tdata        (tx0_tdata),
    .tx_tkeep        (tx0_tkeep),
    .tx_tlast        (tx0_tlast),
    .tx_tuser        (tx0_tuser),
    .tx_tvalid       (tx0_tvalid),
    .tx_tready       (tx0_tready)
  );

  tx_fifo u_tx_fifo1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .tx_reset_seen_n (tx_reset_seen_n),
    .write           (fifo_write[1]),
    .write_data      (fifo_data),
    .write_last      (fifo_last),
    .write_half      (fifo_half),
    .write_user      (fifo_user),
    .write_open      (fifo_open[1]),
    .free_words      (fifo1_free),
    .tx_in_reset     (fifo_in_reset[1]),
    .flushed_frames  (fifo1_flushed),
    .clk_tx          (clk_tx),
    .rst_tx_n        (rst_tx_n),
    .tx_tdata        (tx1_tdata),
    .tx_tkeep        (tx1_tkeep),
    .tx_tlast        (tx1_tlast),
    .tx_tuser        (tx1_tuser),
    .tx_tvalid       (tx1_tvalid),
    .tx_tready       (tx1_tready)
  );

  // ---------------------------------------------------------------------------
  // Counter events, bit i is counter 13 + i
  // ---------------------------------------------------------------------------
  assign tx_events[CNT_TX_ACCEPTED - CNT_TX_ACCEPTED]      = event_accepted;
  assign tx_events[CNT_TX_DROPPED - CNT_TX_ACCEPTED]       = event_dropped;
  assign tx_events[CNT_TX0_FRAMES - CNT_TX_ACCEPTED]       = event_frames[0];
  assign tx_events[CNT_TX1_FRAMES - CNT_TX_ACCEPTED]       = event_frames[1];
  assign tx_events[CNT_TX_STALL_DISCARD - CNT_TX_ACCEPTED] = event_stall_discard;
  assign tx_events[CNT_TX_FLUSHED - CNT_TX_ACCEPTED]       = event_flushed;
  assign tx_events[CNT_TX_TIMEOUTS - CNT_TX_ACCEPTED]      = event_timeout;

endmodule
