// =============================================================================
// reg_path.sv : register group, AHB slave to core configuration bus
// =============================================================================

module reg_path (
  // AHB-Lite slave
  input  logic        clk_ahb,
  input  logic        rst_ahb_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Core
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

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

  logic        core_up;
  logic        crossing_free;
  logic        access_start;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  logic        core_start;
  logic        core_write;
  logic [15:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic        core_error;
  logic [31:0] core_rdata;

  // ---------------------------------------------------------------------------
  // AHB slave
  // ---------------------------------------------------------------------------
  ahb_regs u_ahb_regs (
    .clk_ahb       (clk_ahb),
    .rst_ahb_n     (rst_ahb_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .core_up       (core_up),
    .crossing_free (crossing_free),
    .access_start  (access_start),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_error  (access_error),
    .access_rdata  (access_rdata)
  );

  // ---------------------------------------------------------------------------
  // Handshake crossing
  // ---------------------------------------------------------------------------
  reg_crossing u_reg_crossing (
    .clk_ahb       (clk_ahb),
    .rst_ahb_n     (rst_ahb_n),
    .access_start  (access_start),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_error  (access_error),
    .access_rdata  (access_rdata),
    .crossing_free (crossing_free),
    .core_up       (core_up),
    .clk           (clk),
    .rst_n         (rst_n),
    .core_start    (core_start),
    .core_write    (core_write),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_done     (core_done),
    .core_error    (core_error),
    .core_rdata    (core_rdata)
  );

  // ---------------------------------------------------------------------------
  // Core decode, registers and counters
  // ---------------------------------------------------------------------------
  cfg_decode u_cfg_decode (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .core_start          (core_start),
    .core_write          (core_write),
    .core_addr           (core_addr),
    .core_wdata          (core_wdata),
    .core_done           (core_done),
    .core_error          (core_error),
    .core_rdata          (core_rdata),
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
