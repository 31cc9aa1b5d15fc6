// =============================================================================
// acf_bridge.sv : IEEE 1722 ACF stream bridge, top level
// =============================================================================

module acf_bridge #(
  parameter int NUM_CHANNELS = 8
) (
  // Clocks and resets
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    clk_rx0,
  input  logic                    rst_rx0_n,
  input  logic                    clk_rx1,
  input  logic                    rst_rx1_n,
  input  logic                    clk_tx,
  input  logic                    rst_tx_n,
  input  logic                    clk_ahb,
  input  logic                    rst_ahb_n,

  // Receive port 0
  input  logic [63:0]             rx0_tdata,
  input  logic [7:0]              rx0_tkeep,
  input  logic                    rx0_tlast,
  input  logic                    rx0_tvalid,
  output logic                    rx0_tready,

  // Receive port 1
  input  logic [63:0]             rx1_tdata,
  input  logic [7:0]              rx1_tkeep,
  input  logic                    rx1_tlast,
  input  logic                    rx1_tvalid,
  output logic                    rx1_tready,

  // Transmit port 0
  output logic [63:0]             tx0_tdata,
  output logic [7:0]              tx0_tkeep,
  output logic                    tx0_tlast,
  output logic [4:0]              tx0_tuser,
  output logic                    tx0_tvalid,
  input  logic                    tx0_tready,

  // Transmit port 1
  output logic [63:0]             tx1_tdata,
  output logic [7:0]              tx1_tkeep,
  output logic                    tx1_tlast,
  output logic [4:0]              tx1_tuser,
  output logic                    tx1_tvalid,
  input  logic                    tx1_tready,

  // Hub to bridge messages
  input  logic [63:0]             msg_in_data,
  input  logic [4:0]              msg_in_channel,
  input  logic [7:0]              msg_in_keep,
  input  logic                    msg_in_first,
  input  logic                    msg_in_last,
  input  logic                    msg_in_valid,
  output logic                    msg_in_credit,
  output logic                    msg_in_bridge_up,
  input  logic                    msg_in_hub_up,

  // Bridge to hub messages
  output logic [63:0]             msg_out_data,
  output logic [4:0]              msg_out_channel,
  output logic [7:0]              msg_out_keep,
  output logic                    msg_out_first,
  output logic                    msg_out_last,
  output logic                    msg_out_valid,
  input  logic [NUM_CHANNELS-1:0] msg_out_credit,
  output logic                    msg_out_bridge_up,
  input  logic                    msg_out_hub_up,

  // AHB-Lite slave
  input  logic                    ahb_hsel,
  input  logic [15:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,

  // gPTP time
  input  logic [63:0]             gptp_time,

  // Test
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [11:0]             scan_in,
  output logic [11:0]             scan_out
);

  import acf_pkg::*;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------
  logic rst_core_sync_n;
  logic rst_rx0_sync_n;
  logic rst_rx1_sync_n;
  logic rst_tx_sync_n;
  logic rst_ahb_sync_n;

  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (rst_core_sync_n)
  );

  // Core domain up, one cycle after its reset ends
  logic core_up;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  assign msg_in_bridge_up  = core_up;
  assign msg_out_bridge_up = core_up;

  reset_sync u_reset_rx0 (
    .clk       (clk_rx0),
    .rst_in_n  (rst_rx0_n),
    .rst_out_n (rst_rx0_sync_n)
  );

  reset_sync u_reset_rx1 (
    .clk       (clk_rx1),
    .rst_in_n  (rst_rx1_n),
    .rst_out_n (rst_rx1_sync_n)
  );

  reset_sync u_reset_tx (
    .clk       (clk_tx),
    .rst_in_n  (rst_tx_n),
    .rst_out_n (rst_tx_sync_n)
  );

  reset_sync u_reset_ahb (
    .clk       (clk_ahb),
    .rst_in_n  (rst_ahb_n),
    .rst_out_n (rst_ahb_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Test enable of the clock gates
  // ---------------------------------------------------------------------------
  logic test_enable;

  assign test_enable = test_mode | scan_en;

  // Chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Core-domain links between groups
  // ---------------------------------------------------------------------------
  logic [63:0]  gptp_now;

  logic         ins_valid;
  logic [6:0]   ins_slot;
  logic [23:0]  ins_key;
  logic         ins_ready;

  logic         bank_rd_valid;
  logic [6:0]   bank_rd_slot;
  logic [2:0]   bank_rd_row;
  logic [127:0] bank_rd_data;

  logic         free_valid;
  logic [6:0]   free_slot;
  logic [127:0] free_bulk;

  logic         cfg_write;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         rx_cfg_req;
  logic         rx_cfg_done;
  logic         rx_cfg_error;
  logic [31:0]  rx_cfg_rdata;
  logic         release_cfg_req;
  logic         release_cfg_done;
  logic         release_cfg_error;
  logic [31:0]  release_cfg_rdata;
  logic         tx_cfg_req;
  logic         tx_cfg_done;
  logic         tx_cfg_error;
  logic [31:0]  tx_cfg_rdata;

  logic [7:0]   rx_events;
  logic [4:0]   release_events;
  logic [6:0]   tx_events;
  logic [7:0]   heap_count;
  logic [3:0]   heap_max_op;
  logic         msg_out_hub_up_sync;
  logic         msg_in_hub_up_sync;
  logic [1:0]   tx_stalled;
  logic [23:0]  tx_stall_limit;

  // ---------------------------------------------------------------------------
  // Receive
  // ---------------------------------------------------------------------------
  rx_path u_rx (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .test_enable   (test_enable),
    .clk_rx0       (clk_rx0),
    .rst_rx0_n     (rst_rx0_sync_n),
    .rx0_tdata     (rx0_tdata),
    .rx0_tkeep     (rx0_tkeep),
    .rx0_tlast     (rx0_tlast),
    .rx0_tvalid    (rx0_tvalid),
    .rx0_tready    (rx0_tready),
    .clk_rx1       (clk_rx1),
    .rst_rx1_n     (rst_rx1_sync_n),
    .rx1_tdata     (rx1_tdata),
    .rx1_tkeep     (rx1_tkeep),
    .rx1_tlast     (rx1_tlast),
    .rx1_tvalid    (rx1_tvalid),
    .rx1_tready    (rx1_tready),
    .gptp_now      (gptp_now),
    .ins_valid     (ins_valid),
    .ins_slot      (ins_slot),
    .ins_key       (ins_key),
    .ins_ready     (ins_ready),
    .bank_rd_valid (bank_rd_valid),
    .bank_rd_slot  (bank_rd_slot),
    .bank_rd_row   (bank_rd_row),
    .bank_rd_data  (bank_rd_data),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .free_bulk     (free_bulk),
    .cfg_req       (rx_cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (rx_cfg_done),
    .cfg_error     (rx_cfg_error),
    .cfg_rdata     (rx_cfg_rdata),
    .rx_events     (rx_events)
  );

  // ---------------------------------------------------------------------------
  // Ordering, release and egress
  // ---------------------------------------------------------------------------
  release_path #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_release (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .test_enable         (test_enable),
    .core_up             (core_up),
    .gptp_time           (gptp_time),
    .gptp_now            (gptp_now),
    .ins_valid           (ins_valid),
    .ins_slot            (ins_slot),
    .ins_key             (ins_key),
    .ins_ready           (ins_ready),
    .bank_rd_valid       (bank_rd_valid),
    .bank_rd_slot        (bank_rd_slot),
    .bank_rd_row         (bank_rd_row),
    .bank_rd_data        (bank_rd_data),
    .free_valid          (free_valid),
    .free_slot           (free_slot),
    .free_bulk           (free_bulk),
    .msg_out_data        (msg_out_data),
    .msg_out_channel     (msg_out_channel),
    .msg_out_keep        (msg_out_keep),
    .msg_out_first       (msg_out_first),
    .msg_out_last        (msg_out_last),
    .msg_out_valid       (msg_out_valid),
    .msg_out_credit      (msg_out_credit),
    .msg_out_hub_up      (msg_out_hub_up),
    .cfg_req             (release_cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_done            (release_cfg_done),
    .cfg_error           (release_cfg_error),
    .cfg_rdata           (release_cfg_rdata),
    .release_events      (release_events),
    .heap_count          (heap_count),
    .heap_max_op         (heap_max_op),
    .msg_out_hub_up_sync (msg_out_hub_up_sync)
  );

  // ---------------------------------------------------------------------------
  // Transmit
  // ---------------------------------------------------------------------------
  tx_path #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_tx (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .test_enable        (test_enable),
    .core_up            (core_up),
    .gptp_now           (gptp_now),
    .gptp_step          (release_events[CNT_TIME_STEPS - CNT_RELEASED]),
    .msg_in_data        (msg_in_data),
    .msg_in_channel     (msg_in_channel),
    .msg_in_keep        (msg_in_keep),
    .msg_in_first       (msg_in_first),
    .msg_in_last        (msg_in_last),
    .msg_in_valid       (msg_in_valid),
    .msg_in_credit      (msg_in_credit),
    .msg_in_hub_up      (msg_in_hub_up),
    .clk_tx             (clk_tx),
    .rst_tx_n           (rst_tx_sync_n),
    .tx0_tdata          (tx0_tdata),
    .tx0_tkeep          (tx0_tkeep),
    .tx0_tlast          (tx0_tlast),
    .tx0_tuser          (tx0_tuser),
    .tx0_tvalid         (tx0_tvalid),
    .tx0_tready         (tx0_tready),
    .tx1_tdata          (tx1_tdata),
    .tx1_tkeep          (tx1_tkeep),
    .tx1_tlast          (tx1_tlast),
    .tx1_tuser          (tx1_tuser),
    .tx1_tvalid         (tx1_tvalid),
    .tx1_tready         (tx1_tready),
    .cfg_req            (tx_cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_done           (tx_cfg_done),
    .cfg_error          (tx_cfg_error),
    .cfg_rdata          (tx_cfg_rdata),
    .tx_events          (tx_events),
    .tx_stall_limit     (tx_stall_limit),
    .tx_stalled         (tx_stalled),
    .msg_in_hub_up_sync (msg_in_hub_up_sync)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  reg_path u_reg (
    .clk                 (clk_core),
    .rst_n               (rst_core_sync_n),
    .test_enable         (test_enable),
    .clk_ahb             (clk_ahb),
    .rst_ahb_n           (rst_ahb_sync_n),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .rx_cfg_req          (rx_cfg_req),
    .rx_cfg_done         (rx_cfg_done),
    .rx_cfg_error        (rx_cfg_error),
    .rx_cfg_rdata        (rx_cfg_rdata),
    .release_cfg_req     (release_cfg_req),
    .release_cfg_done    (release_cfg_done),
    .release_cfg_error   (release_cfg_error),
    .release_cfg_rdata   (release_cfg_rdata),
    .tx_cfg_req          (tx_cfg_req),
    .tx_cfg_done         (tx_cfg_done),
    .tx_cfg_error        (tx_cfg_error),
    .tx_cfg_rdata        (tx_cfg_rdata),
    .rx_events           (rx_events),
    .release_events      (release_events),
    .tx_events           (tx_events),
    .heap_count          (heap_count),
    .heap_max_op         (heap_max_op),
    .msg_in_hub_up_sync  (msg_in_hub_up_sync),
    .msg_out_hub_up_sync (msg_out_hub_up_sync),
    .tx_stalled          (tx_stalled),
    .tx_stall_limit      (tx_stall_limit)
  );

endmodule
