// =============================================================================
// rx_path.sv : receive group, ports to frame slots
// =============================================================================

module rx_path (
  // Core clock
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [63:0]  gptp_now,

  // Receive port 0
  input  logic         clk_rx0,
  input  logic         rst_rx0_n,
  input  logic [63:0]  rx0_tdata,
  input  logic [7:0]   rx0_tkeep,
  input  logic         rx0_tlast,
  input  logic         rx0_tvalid,
  output logic         rx0_tready,

  // Receive port 1
  input  logic         clk_rx1,
  input  logic         rst_rx1_n,
  input  logic [63:0]  rx1_tdata,
  input  logic [7:0]   rx1_tkeep,
  input  logic         rx1_tlast,
  input  logic         rx1_tvalid,
  output logic         rx1_tready,

  // Configuration bus
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic         cfg_error,
  output logic [31:0]  cfg_rdata,

  // Counter events
  output logic [7:0]   rx_events,

  // Heap insert
  output logic         ins_valid,
  output logic [6:0]   ins_slot,
  output logic [23:0]  ins_key,
  input  logic         ins_ready,

  // Frame memory read
  input  logic         bank_rd_valid,
  input  logic [6:0]   bank_rd_slot,
  input  logic [2:0]   bank_rd_row,
  output logic [127:0] bank_rd_data,

  // Slot return
  input  logic         free_valid,
  input  logic [6:0]   free_slot,
  input  logic [127:0] free_bulk
);

  import acf_pkg::*;

  // ===========================================================================
  // Elastic buffers
  // ===========================================================================

  logic [1:0]  word_valid;
  logic [1:0]  word_cut;
  logic [72:0] word0;
  logic [72:0] word1;
  logic [1:0]  word_ready;

  rx_elastic u_rx_elastic0 (
    .clk_rx      (clk_rx0),
    .rst_rx_n    (rst_rx0_n),
    .rx_tdata    (rx0_tdata),
    .rx_tkeep    (rx0_tkeep),
    .rx_tlast    (rx0_tlast),
    .rx_tvalid   (rx0_tvalid),
    .rx_tready   (rx0_tready),
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .out_valid   (word_valid[0]),
    .out_cut     (word_cut[0]),
    .out_word    (word0),
    .out_ready   (word_ready[0])
  );

  rx_elastic u_rx_elastic1 (
    .clk_rx      (clk_rx1),
    .rst_rx_n    (rst_rx1_n),
    .rx_tdata    (rx1_tdata),
    .rx_tkeep    (rx1_tkeep),
    .rx_tlast    (rx1_tlast),
    .rx_tvalid   (rx1_tvalid),
    .rx_tready   (rx1_tready),
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .out_valid   (word_valid[1]),
    .out_cut     (word_cut[1]),
    .out_word    (word1),
    .out_ready   (word_ready[1])
  );

  // ===========================================================================
  // Parser and tag array
  // ===========================================================================

  logic         store_valid;
  logic         store_port;
  logic [6:0]   store_slot;
  logic [3:0]   store_index;
  logic [63:0]  store_data;
  logic         store_last;
  logic [1:0]   row_pending;
  logic         alloc_take;
  logic         alloc_any;
  logic [6:0]   alloc_slot;
  logic [6:0]   finish_slot;
  logic         finish_slot_busy;
  logic         discard_valid;
  logic         commit_valid;
  logic [23:0]  commit_key;
  logic         commit_room;
  logic         tag_compare;
  logic [11:0]  tag_value;
  logic [63:0]  tag_candidates;
  logic         tag_set;
  logic         tag_clear;
  logic [5:0]   tag_index;
  logic [11:0]  tag_update;
  logic [63:0]  tag_enables;

  rx_parser u_rx_parser (
    .clk              (clk),
    .rst_n            (rst_n),
    .now              (gptp_now[31:0]),
    .in_valid         (word_valid),
    .in_cut           (word_cut),
    .in_word0         (word0),
    .in_word1         (word1),
    .in_ready         (word_ready),
    .store_valid      (store_valid),
    .store_port       (store_port),
    .store_slot       (store_slot),
    .store_index      (store_index),
    .store_data       (store_data),
    .store_last       (store_last),
    .row_pending      (row_pending),
    .alloc_take       (alloc_take),
    .alloc_any        (alloc_any),
    .alloc_slot       (alloc_slot),
    .finish_slot      (finish_slot),
    .finish_slot_busy (finish_slot_busy),
    .discard_valid    (discard_valid),
    .commit_valid     (commit_valid),
    .commit_key       (commit_key),
    .commit_room      (commit_room),
    .tag_compare      (tag_compare),
    .tag_value        (tag_value),
    .tag_candidates   (tag_candidates),
    .tag_set          (tag_set),
    .tag_clear        (tag_clear),
    .tag_index        (tag_index),
    .tag_update       (tag_update),
    .tag_enables      (tag_enables),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_offset       (cfg_addr[11:2]),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (cfg_done),
    .cfg_error        (cfg_error),
    .cfg_rdata        (cfg_rdata),
    .rx_events        (rx_events)
  );

  rx_id_tags u_rx_id_tags (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .compare      (tag_compare),
    .compare_tag  (tag_value),
    .candidates   (tag_candidates),
    .set_enable   (tag_set),
    .clear_enable (tag_clear),
    .update_index (tag_index),
    .update_tag   (tag_update),
    .enables      (tag_enables)
  );

  // ===========================================================================
  // Frame writer
  // ===========================================================================

  rx_frame_writer u_rx_frame_writer (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .store_valid      (store_valid),
    .store_port       (store_port),
    .store_slot       (store_slot),
    .store_index      (store_index),
    .store_data       (store_data),
    .store_last       (store_last),
    .row_pending      (row_pending),
    .alloc_take       (alloc_take),
    .alloc_any        (alloc_any),
    .alloc_slot       (alloc_slot),
    .finish_slot      (finish_slot),
    .finish_slot_busy (finish_slot_busy),
    .discard_valid    (discard_valid),
    .commit_valid     (commit_valid),
    .commit_key       (commit_key),
    .commit_room      (commit_room),
    .ins_valid        (ins_valid),
    .ins_slot         (ins_slot),
    .ins_key          (ins_key),
    .ins_ready        (ins_ready),
    .bank_rd_valid    (bank_rd_valid),
    .bank_rd_slot     (bank_rd_slot),
    .bank_rd_row      (bank_rd_row),
    .bank_rd_data     (bank_rd_data),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .free_bulk        (free_bulk)
  );

endmodule
