// =============================================================================
// xcheck_tb.sv : four-state check of control outputs after reset
// =============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam integer NUM_CHANNELS = 8;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  reg clk_core = 1'b0;
  reg clk_rx0  = 1'b0;
  reg clk_rx1  = 1'b0;
  reg clk_tx   = 1'b0;
  reg clk_ahb  = 1'b0;
  reg rst_n    = 1'b0;

  always #0.5555 clk_core = ~clk_core;
  always #3.1997 clk_rx0  = ~clk_rx0;
  always #3.2003 clk_rx1  = ~clk_rx1;
  always #3.2    clk_tx   = ~clk_tx;
  always #2.0    clk_ahb  = ~clk_ahb;

  // ---------------------------------------------------------------------------
  // Inputs held idle, apart from one register read
  // ---------------------------------------------------------------------------
  reg  [63:0] gptp_time = 64'h0000_0010_0000_0000;
  reg  [15:0] haddr = 16'h0000;
  reg  [1:0]  htrans = 2'b00;

  always @(negedge clk_core) gptp_time <= gptp_time + 64'd1;

  wire                    rx0_tready, rx1_tready;
  wire [63:0]             tx0_tdata, tx1_tdata;
  wire [7:0]              tx0_tkeep, tx1_tkeep;
  wire                    tx0_tlast, tx1_tlast;
  wire [4:0]              tx0_tuser, tx1_tuser;
  wire                    tx0_tvalid, tx1_tvalid;
  wire                    msg_in_credit, msg_in_bridge_up;
  wire [63:0]             msg_out_data;
  wire [4:0]              msg_out_channel;
  wire [7:0]              msg_out_keep;
  wire                    msg_out_first, msg_out_last, msg_out_valid, msg_out_bridge_up;
  wire [31:0]             ahb_hrdata;
  wire                    ahb_hreadyout, ahb_hresp;
  wire [11:0]             scan_out;

  acf_bridge dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_n),
    .clk_rx0           (clk_rx0),
    .rst_rx0_n         (rst_n),
    .clk_rx1           (clk_rx1),
    .rst_rx1_n         (rst_n),
    .clk_tx            (clk_tx),
    .rst_tx_n          (rst_n),
    .clk_ahb           (clk_ahb),
    .rst_ahb_n         (rst_n),
    .rx0_tdata         (64'd0),
    .rx0_tkeep         (8'd0),
    .rx0_tlast         (1'b0),
    .rx0_tvalid        (1'b0),
    .rx0_tready        (rx0_tready),
    .rx1_tdata         (64'd0),
    .rx1_tkeep         (8'd0),
    .rx1_tlast         (1'b0),
    .rx1_tvalid        (1'b0),
    .rx1_tready        (rx1_tready),
    .tx0_tdata         (tx0_tdata),
    .tx0_tkeep         (tx0_tkeep),
    .tx0_tlast         (tx0_tlast),
    .tx0_tuser         (tx0_tuser),
    .tx0_tvalid        (tx0_tvalid),
    .tx0_tready        (1'b1),
    .tx1_tdata         (tx1_tdata),
    .tx1_tkeep         (tx1_tkeep),
    .tx1_tlast         (tx1_tlast),
    .tx1_tuser         (tx1_tuser),
    .tx1_tvalid        (tx1_tvalid),
    .tx1_tready        (1'b1),
    .msg_in_data       (64'd0),
    .msg_in_channel    (5'd0),
    .msg_in_keep       (8'd0),
    .msg_in_first      (1'b0),
    .msg_in_last       (1'b0),
    .msg_in_valid      (1'b0),
    .msg_in_credit     (msg_in_credit),
    .msg_in_bridge_up  (msg_in_bridge_up),
    .msg_in_hub_up     (1'b1),
    .msg_out_data      (msg_out_data),
    .msg_out_channel   (msg_out_channel),
    .msg_out_keep      (msg_out_keep),
    .msg_out_first     (msg_out_first),
    .msg_out_last      (msg_out_last),
    .msg_out_valid     (msg_out_valid),
    .msg_out_credit    ({NUM_CHANNELS{1'b1}}),
    .msg_out_bridge_up (msg_out_bridge_up),
    .msg_out_hub_up    (1'b1),
    .ahb_hsel          (1'b1),
    .ahb_haddr         (haddr),
    .ahb_htrans        (htrans),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'd2),
    .ahb_hwdata        (32'd0),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .gptp_time         (gptp_time),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (12'd0),
    .scan_out          (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  wire [15:0] controls = {rx0_tready, rx1_tready, tx0_tvalid, tx1_tvalid, tx0_tlast, tx1_tlast,
                          msg_in_credit, msg_in_bridge_up, msg_out_bridge_up, msg_out_valid,
                          msg_out_first, msg_out_last, ahb_hreadyout, ahb_hresp, 2'b00};

  reg     checking = 1'b0;
  integer failures = 0;
  integer samples = 0;

  task check_controls;
    begin
      samples = samples + 1;
      if (^controls === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10) begin
          $display("X at %0.3f ns: rx0_tready %b rx1_tready %b tx0_tvalid %b tx1_tvalid %b tx0_tlast %b tx1_tlast %b",
                   $realtime, rx0_tready, rx1_tready, tx0_tvalid, tx1_tvalid, tx0_tlast, tx1_tlast);
          $display("  msg_in_credit %b msg_in_bridge_up %b msg_out_bridge_up %b msg_out_valid %b first %b last %b hreadyout %b hresp %b",
                   msg_in_credit, msg_in_bridge_up, msg_out_bridge_up, msg_out_valid,
                   msg_out_first, msg_out_last, ahb_hreadyout, ahb_hresp);
        end
      end
    end
  endtask

  always @(posedge clk_core) if (checking) check_controls;
  always @(posedge clk_rx0)  if (checking) check_controls;
  always @(posedge clk_rx1)  if (checking) check_controls;
  always @(posedge clk_tx)   if (checking) check_controls;
  always @(posedge clk_ahb)  if (checking) check_controls;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    #200;
    rst_n = 1'b1;
    checking = 1'b1;

    // One read of ID once the core is up
    #400;
    @(negedge clk_ahb);
    haddr = 16'h0000;
    htrans = 2'b10;
    @(negedge clk_ahb);
    htrans = 2'b00;

    #1400;
    if (samples == 0) begin
      $display("XCHECK FAIL: no samples taken");
    end else if (failures != 0) begin
      $display("XCHECK FAIL: %0d of %0d samples had an unknown control output", failures, samples);
    end else if (msg_in_bridge_up !== 1'b1 || msg_out_bridge_up !== 1'b1 || ahb_hreadyout !== 1'b1) begin
      $display("XCHECK FAIL: the bridge did not come up (levels %b %b, hreadyout %b)",
               msg_in_bridge_up, msg_out_bridge_up, ahb_hreadyout);
    end else begin
      $display("XCHECK PASS: %0d samples in 2 us after reset, no control output unknown", samples);
    end
    $finish;
  end

endmodule
