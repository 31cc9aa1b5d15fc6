// =============================================================================
// release_path.sv : ordering heap, release, unpacking and egress
// =============================================================================

module release_path
  import acf_pkg::*;
#(
  parameter int NUM_CHANNELS = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    core_up,

  // gPTP time
  input  logic [63:0]             gptp_time,
  output logic [63:0]             gptp_now,

  // Heap insert from the receive path
  input  logic                    ins_valid,
  input  logic [SLOT_BITS-1:0]    ins_slot,
  input  logic [KEY_BITS-1:0]     ins_key,
  output logic                    ins_ready,

  // Frame memory read
  output logic                    bank_rd_valid,
  output logic [SLOT_BITS-1:0]    bank_rd_slot,
  output logic [2:0]              bank_rd_row,
  input  logic [127:0]            bank_rd_data,

  // Slot free
  output logic                    free_valid,
  output logic [SLOT_BITS-1:0]    free_slot,
  output logic [SLOTS-1:0]        free_bulk,

  // Bridge to hub messages
  output logic [63:0]             msg_out_data,
  output logic [CHANNEL_BITS-1:0] msg_out_channel,
  output logic [7:0]              msg_out_keep,
  output logic                    msg_out_first,
  output logic                    msg_out_last,
  output logic                    msg_out_valid,
  input  logic [NUM_CHANNELS-1:0] msg_out_credit,
  input  logic                    msg_out_hub_up,

  // Configuration
  input  logic                    cfg_req,
  input  logic                    cfg_write,
  input  logic [15:0]             cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_done,
  output logic                    cfg_error,
  output logic [31:0]             cfg_rdata,

  // Counters and status
  output logic [4:0]              release_events,
  output logic [7:0]              heap_count,
  output logic [3:0]              heap_max_op,
  output logic                    msg_out_hub_up_sync
);

  // ---------------------------------------------------------------------------
  // Ordering heap
  // ---------------------------------------------------------------------------
  logic                 heap_insert;
  logic [KEY_BITS-1:0]  heap_insert_key;
  logic [SLOT_BITS-1:0] heap_insert_slot;
  logic                 heap_pop;
  logic                 heap_clear;
  logic                 heap_ready;
  logic                 root_valid;
  logic [KEY_BITS-1:0]  root_key;
  logic [SLOT_BITS-1:0] root_slot;

  heap_ctrl u_heap_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .insert      (heap_insert),
    .insert_key  (heap_insert_key),
    .insert_slot (heap_insert_slot),
    .pop         (heap_pop),
    .clear       (heap_clear),
    .ready       (heap_ready),
    .root_valid  (root_valid),
    .root_key    (root_key),
    .root_slot   (root_slot),
    .count       (heap_count),
    .max_op      (heap_max_op)
  );

  // ---------------------------------------------------------------------------
  // Release decisions
  // ---------------------------------------------------------------------------
  logic                 front_valid;
  logic [SLOT_BITS-1:0] front_slot;
  logic                 release_go;
  logic                 release_start;
  logic                 unpacker_idle;
  logic                 done_valid;
  logic [SLOT_BITS-1:0] done_slot;

  release_engine u_release_engine (
    .clk                (clk),
    .rst_n              (rst_n),
    .core_up            (core_up),
    .gptp_time          (gptp_time),
    .gptp_now           (gptp_now),
    .ins_valid          (ins_valid),
    .ins_slot           (ins_slot),
    .ins_key            (ins_key),
    .ins_ready          (ins_ready),
    .heap_insert        (heap_insert),
    .heap_insert_key    (heap_insert_key),
    .heap_insert_slot   (heap_insert_slot),
    .heap_pop           (heap_pop),
    .heap_clear         (heap_clear),
    .heap_ready         (heap_ready),
    .root_valid         (root_valid),
    .root_key           (root_key),
    .root_slot          (root_slot),
    .heap_count         (heap_count),
    .front_valid        (front_valid),
    .front_slot         (front_slot),
    .release_go         (release_go),
    .release_start      (release_start),
    .unpacker_idle      (unpacker_idle),
    .done_valid         (done_valid),
    .done_slot          (done_slot),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .free_bulk          (free_bulk),
    .released_event     (release_events[CNT_RELEASED - CNT_RELEASED]),
    .overdue_event      (release_events[CNT_OVERDUE - CNT_RELEASED]),
    .step_event         (release_events[CNT_TIME_STEPS - CNT_RELEASED]),
    .step_discard_event (release_events[CNT_STEP_DISCARDS - CNT_RELEASED])
  );

  // ---------------------------------------------------------------------------
  // Unpacker
  // ---------------------------------------------------------------------------
  logic [NUM_CHANNELS*5-1:0] queue_level;
  logic [NUM_CHANNELS-1:0]   push;
  logic [63:0]               push_data;
  logic [7:0]                push_keep;
  logic                      push_first;
  logic                      push_last;
  logic                      drop_valid;
  logic [CHANNEL_BITS-1:0]   drop_channel;

  unpacker #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_unpacker (
    .clk           (clk),
    .rst_n         (rst_n),
    .front_valid   (front_valid),
    .front_slot    (front_slot),
    .release_go    (release_go),
    .release_start (release_start),
    .idle          (unpacker_idle),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .bank_rd_valid (bank_rd_valid),
    .bank_rd_slot  (bank_rd_slot),
    .bank_rd_row   (bank_rd_row),
    .bank_rd_data  (bank_rd_data),
    .queue_level   (queue_level),
    .push          (push),
    .push_data     (push_data),
    .push_keep     (push_keep),
    .push_first    (push_first),
    .push_last     (push_last),
    .drop_valid    (drop_valid),
    .drop_channel  (drop_channel),
    .bad_message   (release_events[CNT_RX_BAD_MESSAGE - CNT_RELEASED])
  );

  // ---------------------------------------------------------------------------
  // Egress queues
  // ---------------------------------------------------------------------------
  logic [NUM_CHANNELS-1:0]    pop;
  logic [NUM_CHANNELS-1:0]    head_valid;
  logic [NUM_CHANNELS-1:0]    head_first;
  logic [NUM_CHANNELS*4-1:0]  head_words;
  logic [NUM_CHANNELS*64-1:0] head_data;
  logic [NUM_CHANNELS*8-1:0]  head_keep;
  logic [NUM_CHANNELS-1:0]    head_last;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    egress_queue u_egress_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .push        (push[c]),
      .push_data   (push_data),
      .push_keep   (push_keep),
      .push_first  (push_first),
      .push_last   (push_last),
      .pop         (pop[c]),
      .level       (queue_level[5*c +: 5]),
      .head_valid  (head_valid[c]),
      .head_first  (head_first[c]),
      .head_words  (head_words[4*c +: 4]),
      .head_data   (head_data[64*c +: 64]),
      .head_keep   (head_keep[8*c +: 8]),
      .head_last   (head_last[c])
    );
  end

  // ---------------------------------------------------------------------------
  // Arbiter and msg_out_ port
  // ---------------------------------------------------------------------------
  egress_arbiter #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_egress_arbiter (
    .clk                 (clk),
    .rst_n               (rst_n),
    .head_valid          (head_valid),
    .head_first          (head_first),
    .head_words          (head_words),
    .head_data           (head_data),
    .head_keep           (head_keep),
    .head_last           (head_last),
    .pop                 (pop),
    .msg_out_data        (msg_out_data),
    .msg_out_channel     (msg_out_channel),
    .msg_out_keep        (msg_out_keep),
    .msg_out_first       (msg_out_first),
    .msg_out_last        (msg_out_last),
    .msg_out_valid       (msg_out_valid),
    .msg_out_credit      (msg_out_credit),
    .msg_out_hub_up      (msg_out_hub_up),
    .msg_out_hub_up_sync (msg_out_hub_up_sync),
    .drop_valid          (drop_valid),
    .drop_channel        (drop_channel),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_done            (cfg_done),
    .cfg_error           (cfg_error),
    .cfg_rdata           (cfg_rdata)
  );

endmodule
