// =============================================================================
// acf_bridge.sv : IEEE 1722 ACF stream bridge, top level
// =============================================================================

module acf_bridge #(
  parameter int NUM_CHANNELS = 16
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

endmodule
