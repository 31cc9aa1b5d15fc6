// =============================================================================
// acf_bridge_tb.sv : self-checking top-level testbench of the bridge
// =============================================================================

module acf_bridge_tb;

  import acf_tb_pkg::*;

  localparam int RESET_CORE = 1;
  localparam int RESET_RX0  = 2;
  localparam int RESET_RX1  = 4;
  localparam int RESET_TX   = 8;
  localparam int RESET_AHB  = 16;

  localparam int EVENT_NOW      = 0;
  localparam int EVENT_RX_WORD  = 1;
  localparam int EVENT_TX_WORDS = 2;
  localparam int EVENT_OUT_WORD = 3;
  localparam int EVENT_IN_WORD  = 4;
  localparam int EVENT_IN_DONE  = 5;
  localparam int EVENT_TX_TAKEN = 6;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  real  core_period_ns = 1.111;
  real  rx_period_ns   = 6.3994;
  real  tx_period_ns   = 6.4;
  real  ahb_period_ns  = 4.0;

  logic clk_core = 1'b0;
  logic clk_rx0  = 1'b0;
  logic clk_rx1  = 1'b0;
  logic clk_tx   = 1'b0;
  logic clk_ahb  = 1'b0;

  logic rst_core_n = 1'b1;
  logic rst_rx0_n  = 1'b1;
  logic rst_rx1_n  = 1'b1;
  logic rst_tx_n   = 1'b1;
  logic rst_ahb_n  = 1'b1;

  // Power-on reset falls before the first clock edge. A level that is low
  // from time zero has no edge, so flops with an asynchronous reset would
  // keep their random start value until their first clock edge.
  initial begin
    #0.05ns;
    rst_core_n = 1'b0;
    rst_rx0_n = 1'b0;
    rst_rx1_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_ahb_n = 1'b0;
    #60ns;
    judging = 1;
  end

  logic [31:0] core_epoch = '0;
  logic        measure_rx = 1'b0;
  logic        measure_tx = 1'b0;

  // ---------------------------------------------------------------------------
  // Port signals
  // ---------------------------------------------------------------------------
  logic [63:0]             rx0_tdata, rx1_tdata;
  logic [7:0]              rx0_tkeep, rx1_tkeep;
  logic                    rx0_tlast, rx1_tlast;
  logic                    rx0_tvalid, rx1_tvalid;
  logic                    rx0_tready, rx1_tready;

  logic [63:0]             tx0_tdata, tx1_tdata;
  logic [7:0]              tx0_tkeep, tx1_tkeep;
  logic                    tx0_tlast, tx1_tlast;
  logic [4:0]              tx0_tuser, tx1_tuser;
  logic                    tx0_tvalid, tx1_tvalid;
  logic                    tx0_tready, tx1_tready;

  logic [63:0]             msg_in_data;
  logic [4:0]              msg_in_channel;
  logic [7:0]              msg_in_keep;
  logic                    msg_in_first;
  logic                    msg_in_last;
  logic                    msg_in_valid;
  logic                    msg_in_credit;
  logic                    msg_in_bridge_up;
  logic                    msg_in_hub_up;

  logic [63:0]             msg_out_data;
  logic [4:0]              msg_out_channel;
  logic [7:0]              msg_out_keep;
  logic                    msg_out_first;
  logic                    msg_out_last;
  logic                    msg_out_valid;
  logic [NUM_CHANNELS-1:0] msg_out_credit;
  logic                    msg_out_bridge_up;
  logic                    msg_out_hub_up;

  logic                    ahb_hsel;
  logic [15:0]             ahb_haddr;
  logic [1:0]              ahb_htrans;
  logic                    ahb_hwrite;
  logic [2:0]              ahb_hsize;
  logic [31:0]             ahb_hwdata;
  logic [31:0]             ahb_hrdata;
  logic                    ahb_hreadyout;
  logic                    ahb_hresp;

  logic [63:0]             gptp_time;
  logic [63:0]             cycle;
  logic [11:0]             scan_out;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  acf_bridge dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .clk_rx0           (clk_rx0),
    .rst_rx0_n         (rst_rx0_n),
    .clk_rx1           (clk_rx1),
    .rst_rx1_n         (rst_rx1_n),
    .clk_tx            (clk_tx),
    .rst_tx_n          (rst_tx_n),
    .clk_ahb           (clk_ahb),
    .rst_ahb_n         (rst_ahb_n),
    .rx0_tdata         (rx0_tdata),
    .rx0_tkeep         (rx0_tkeep),
    .rx0_tlast         (rx0_tlast),
    .rx0_tvalid        (rx0_tvalid),
    .rx0_tready        (rx0_tready),
    .rx1_tdata         (rx1_tdata),
    .rx1_tkeep         (rx1_tkeep),
    .rx1_tlast         (rx1_tlast),
    .rx1_tvalid        (rx1_tvalid),
    .rx1_tready        (rx1_tready),
    .tx0_tdata         (tx0_tdata),
    .tx0_tkeep         (tx0_tkeep),
    .tx0_tlast         (tx0_tlast),
    .tx0_tuser         (tx0_tuser),
    .tx0_tvalid        (tx0_tvalid),
    .tx0_tready        (tx0_tready),
    .tx1_tdata         (tx1_tdata),
    .tx1_tkeep         (tx1_tkeep),
    .tx1_tlast         (tx1_tlast),
    .tx1_tuser         (tx1_tuser),
    .tx1_tvalid        (tx1_tvalid),
    .tx1_tready        (tx1_tready),
    .msg_in_data       (msg_in_data),
    .msg_in_channel    (msg_in_channel),
    .msg_in_keep       (msg_in_keep),
    .msg_in_first      (msg_in_first),
    .msg_in_last       (msg_in_last),
    .msg_in_valid      (msg_in_valid),
    .msg_in_credit     (msg_in_credit),
    .msg_in_bridge_up  (msg_in_bridge_up),
    .msg_in_hub_up     (msg_in_hub_up),
    .msg_out_data      (msg_out_data),
    .msg_out_channel   (msg_out_channel),
    .msg_out_keep      (msg_out_keep),
    .msg_out_first     (msg_out_first),
    .msg_out_last      (msg_out_last),
    .msg_out_valid     (msg_out_valid),
    .msg_out_credit    (msg_out_credit),
    .msg_out_bridge_up (msg_out_bridge_up),
    .msg_out_hub_up    (msg_out_hub_up),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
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
  // Models
  // ---------------------------------------------------------------------------
  gptp_source u_gptp (
    .clk       (clk_core),
    .gptp_time (gptp_time),
    .cycle     (cycle)
  );

  axis_source #(.PORT(0)) u_rx0 (
    .clk        (clk_rx0),
    .rst_n      (rst_rx0_n),
    .core_rst_n (rst_core_n),
    .gptp_time  (gptp_time),
    .measure    (measure_rx),
    .tdata      (rx0_tdata),
    .tkeep      (rx0_tkeep),
    .tlast      (rx0_tlast),
    .tvalid     (rx0_tvalid),
    .tready     (rx0_tready)
  );

  axis_source #(.PORT(1)) u_rx1 (
    .clk        (clk_rx1),
    .rst_n      (rst_rx1_n),
    .core_rst_n (rst_core_n),
    .gptp_time  (gptp_time),
    .measure    (measure_rx),
    .tdata      (rx1_tdata),
    .tkeep      (rx1_tkeep),
    .tlast      (rx1_tlast),
    .tvalid     (rx1_tvalid),
    .tready     (rx1_tready)
  );

  logic hub_backlog = 1'b0;

  axis_sink #(.PORT(0)) u_tx0 (
    .clk        (clk_tx),
    .rst_n      (rst_tx_n),
    .core_rst_n (rst_core_n),
    .core_epoch (core_epoch),
    .gptp_time  (gptp_time),
    .measure    (measure_tx),
    .backlog    (hub_backlog),
    .tdata      (tx0_tdata),
    .tkeep      (tx0_tkeep),
    .tlast      (tx0_tlast),
    .tuser      (tx0_tuser),
    .tvalid     (tx0_tvalid),
    .tready     (tx0_tready)
  );

  axis_sink #(.PORT(1)) u_tx1 (
    .clk        (clk_tx),
    .rst_n      (rst_tx_n),
    .core_rst_n (rst_core_n),
    .core_epoch (core_epoch),
    .gptp_time  (gptp_time),
    .measure    (measure_tx),
    .backlog    (hub_backlog),
    .tdata      (tx1_tdata),
    .tkeep      (tx1_tkeep),
    .tlast      (tx1_tlast),
    .tuser      (tx1_tuser),
    .tvalid     (tx1_tvalid),
    .tready     (tx1_tready)
  );

  hub_model u_hub (
    .clk           (clk_core),
    .gptp_time     (gptp_time),
    .cycle         (cycle),
    .in_data       (msg_in_data),
    .in_channel    (msg_in_channel),
    .in_keep       (msg_in_keep),
    .in_first      (msg_in_first),
    .in_last       (msg_in_last),
    .in_valid      (msg_in_valid),
    .in_credit     (msg_in_credit),
    .in_bridge_up  (msg_in_bridge_up),
    .in_hub_up     (msg_in_hub_up),
    .out_data      (msg_out_data),
    .out_channel   (msg_out_channel),
    .out_keep      (msg_out_keep),
    .out_first     (msg_out_first),
    .out_last      (msg_out_last),
    .out_valid     (msg_out_valid),
    .out_credit    (msg_out_credit),
    .out_bridge_up (msg_out_bridge_up),
    .out_hub_up    (msg_out_hub_up)
  );

  ahb_master u_ahb (
    .clk    (clk_ahb),
    .rst_n  (rst_ahb_n),
    .hsel   (ahb_hsel),
    .haddr  (ahb_haddr),
    .htrans (ahb_htrans),
    .hwrite (ahb_hwrite),
    .hsize  (ahb_hsize),
    .hwdata (ahb_hwdata),
    .hrdata (ahb_hrdata),
    .hready (ahb_hreadyout),
    .hresp  (ahb_hresp)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------
  string                   test_name = "";
  string                   case_name = "start";
  int                      seed = 1;
  int                      fd = 0;
  logic [63:0]             random_state = 64'd1;
  logic [NUM_CHANNELS-1:0] held_mask = '0;
  int                      message_count = 0;
  bit                      print_latency = 0;
  bit                      first_armed = 0;
  bit                      first_pending = 0;
  int                      first_mask = 0;
  logic [15:0]             first_addr = '0;
  logic [31:0]             first_data = '0;
  bit                      first_done = 0;
  int                      core_reset_cycles = 0;
  int                      messages_required = 0;
  int                      frames_required = 0;
  int                      hole_index = -1;
  logic [7:0]              hole_keep = '0;

  always @(posedge clk_core) hub_backlog <= u_hub.backlog();

  // ---------------------------------------------------------------------------
  // Clock generation
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.111;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'd1;
  end

  initial begin
    #0.1ns;
    forever begin
      #(core_period_ns * 0.5ns) clk_core = ~clk_core;
    end
  end

  initial begin
    #(0.3ns + 0.01ns * real'(seed % 37));
    forever begin
      #(rx_period_ns * 0.5ns) clk_rx0 = ~clk_rx0;
    end
  end

  initial begin
    #(1.7ns + 0.013ns * real'(seed % 41));
    forever begin
      #(rx_period_ns * 0.5ns) clk_rx1 = ~clk_rx1;
    end
  end

  initial begin
    #(2.3ns + 0.017ns * real'(seed % 29));
    forever begin
      #(tx_period_ns * 0.5ns) clk_tx = ~clk_tx;
    end
  end

  initial begin
    #(0.9ns + 0.007ns * real'(seed % 31));
    forever begin
      #(ahb_period_ns * 0.5ns) clk_ahb = ~clk_ahb;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks across the models
  // ---------------------------------------------------------------------------
  always @(posedge clk_core) if (judging) begin
    egress_scoreboard::tick(longint'(cycle), gptp_time);
    core_reset_cycles = rst_core_n ? 0 : core_reset_cycles + 1;
    if (core_reset_cycles > 6 && (msg_in_bridge_up || msg_out_bridge_up)) begin
      `BENCH_ERROR(("link: bridge levels %0b %0b high %0d cycles into rst_core_n",
                    msg_in_bridge_up, msg_out_bridge_up, core_reset_cycles));
    end
  end

  // Watchdog, in simulated time
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) begin
      limit_us = 4000;
    end
    #(real'(limit_us) * 1us);
    `BENCH_ERROR(("watchdog: run %s still in case %s after %0d us", test_name, case_name, limit_us));
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Case file reading
  // ---------------------------------------------------------------------------
  function automatic int read_int();
    int value;
    if ($fscanf(fd, "%d", value) != 1) begin
      $fatal(1, "case file: number expected in case %s", case_name);
    end
    return value;
  endfunction

  function automatic longint read_long();
    longint value;
    if ($fscanf(fd, "%d", value) != 1) begin
      $fatal(1, "case file: number expected in case %s", case_name);
    end
    return value;
  endfunction

  function automatic logic [63:0] read_hex();
    logic [63:0] value;
    if ($fscanf(fd, "%h", value) != 1) begin
      $fatal(1, "case file: hex value expected in case %s", case_name);
    end
    return value;
  endfunction

  function automatic logic [63:0] random_below(input logic [63:0] limit);
    return next_random(random_state) % limit;
  endfunction

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  task automatic ahb_wait_response(output ahb_response_t response);
    int cycles = 0;
    while (u_ahb.responses.size() == 0) begin
      @(posedge clk_ahb);
      cycles++;
      if (cycles > 40000) begin
        `BENCH_ERROR(("ahb: no response in case %s", case_name));
      end
    end
    response = u_ahb.responses.pop_front();
  endtask

  task automatic ahb_access(input int kind, input logic [15:0] addr, input logic [31:0] wdata,
                            input int size, output ahb_response_t response);
    u_ahb.push(kind, addr, wdata, size, 0);
    ahb_wait_response(response);
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] value);
    ahb_response_t response;
    ahb_access(0, addr, '0, 2, response);
    if (response.error || response.cut) begin
      `BENCH_ERROR(("ahb: read of %04h got %s in case %s", addr, response.error ? "ERROR" : "no response",
                    case_name));
    end
    value = response.rdata;
  endtask

  task automatic read_counter(input int index, output logic [31:0] value);
    ahb_read(16'h0040 + 16'(4 * index), value);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // Each reset input moves on a falling edge of its own clock, so that its
  // synchronizer never samples it in the same step as it changes.
  task automatic drive_reset(input int which, input logic level);
    case (which)
      RESET_CORE: begin @(negedge clk_core); rst_core_n = level; end
      RESET_RX0:  begin @(negedge clk_rx0);  rst_rx0_n = level;  end
      RESET_RX1:  begin @(negedge clk_rx1);  rst_rx1_n = level;  end
      RESET_TX:   begin @(negedge clk_tx);   rst_tx_n = level;   end
      default:    begin @(negedge clk_ahb);  rst_ahb_n = level;  end
    endcase
  endtask

  task automatic drive_resets(input int mask, input logic level);
    fork
      if ((mask & RESET_CORE) != 0) drive_reset(RESET_CORE, level);
      if ((mask & RESET_RX0) != 0)  drive_reset(RESET_RX0, level);
      if ((mask & RESET_RX1) != 0)  drive_reset(RESET_RX1, level);
      if ((mask & RESET_TX) != 0)   drive_reset(RESET_TX, level);
      if ((mask & RESET_AHB) != 0)  drive_reset(RESET_AHB, level);
    join
  endtask

  task automatic apply_reset(input int mask, input int length_ns);
    drive_resets(mask, 1'b0);
    #(real'(length_ns) * 1ns);
    drive_resets(mask, 1'b1);
    if ((mask & RESET_CORE) != 0) begin
      core_epoch = core_epoch + 1;
    end

    // The AHB domain may ignore address phases for 4 cycles after its reset
    // rises, with an OKAY that cannot be told from a completed access, so the
    // next access waits unless the first cycle is the point of the case.
    if ((mask & RESET_AHB) != 0 && !first_armed) begin
      repeat (6) @(negedge clk_ahb);
    end

    // An access on AHB in the first cycle after the reset ends
    if (first_armed && (mask & (RESET_CORE | RESET_AHB)) != 0) begin
      first_armed = 0;
      first_pending = 1;
      first_mask = mask;
      u_ahb.push(1, first_addr, first_data, 2, 0);
      if (mask != RESET_AHB) begin
        @(negedge clk_ahb);
      end
      u_ahb.start_now();
    end
  endtask

  task automatic wait_for(input int kind, input int first, input int second, input int third);
    int cycles = 0;
    bit reached = 0;
    while (!reached) begin
      case (kind)
        EVENT_NOW: begin
          reached = 1;
        end
        EVENT_RX_WORD: begin
          if (first == 0) begin
            @(negedge clk_rx0);
            reached = u_rx0.done_tag == second && u_rx0.done_words >= third;
          end else begin
            @(negedge clk_rx1);
            reached = u_rx1.done_tag == second && u_rx1.done_words >= third;
          end
        end
        EVENT_TX_WORDS: begin
          @(negedge clk_tx);
          reached = first == 0 ? u_tx0.words_in_frame >= second : u_tx1.words_in_frame >= second;
        end
        // Just after the clk_tx edge that takes word N of a frame, so that
        // a reset falls on the next falling edge, before word N + 1
        EVENT_TX_TAKEN: begin
          @(posedge clk_tx);
          #1ps;
          reached = first == 0 ? u_tx0.taken_word == second : u_tx1.taken_word == second;
        end
        EVENT_OUT_WORD: begin
          @(negedge clk_core);
          reached = u_hub.out_busy && u_hub.out_current == first && u_hub.out_count >= second;
        end
        EVENT_IN_WORD: begin
          @(negedge clk_core);
          reached = u_hub.in_index == first && u_hub.in_words >= second;
        end
        EVENT_IN_DONE: begin
          @(negedge clk_core);
          reached = u_hub.in_done == first;
        end
        default: begin
          $fatal(1, "case file: event %0d", kind);
        end
      endcase
      cycles++;
      if (cycles > 500000) begin
        `BENCH_ERROR(("event %0d (%0d %0d %0d) never came in case %s", kind, first, second, third, case_name));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Waits
  // ---------------------------------------------------------------------------
  task automatic wait_drained(input int limit);
    int cycles = 0;
    while (egress_scoreboard::strict_pending(held_mask) != 0 || frame_scoreboard::strict_pending() != 0) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > limit) begin
        egress_scoreboard::report_pending();
        frame_scoreboard::report_pending();
        `BENCH_ERROR(("drain: outputs still missing after %0d core cycles in case %s", limit, case_name));
        break;
      end
    end
  endtask

  task automatic wait_message_idle();
    int cycles = 0;
    int steady = 0;
    while (steady < 16) begin
      @(posedge clk_core);
      steady = (u_hub.in_idle() && u_hub.in_credits == INGRESS_WORDS) ? steady + 1 : 0;
      cycles++;
      if (cycles > 400000) begin
        `BENCH_ERROR(("msg_in: hub still holds %0d words and %0d credits in case %s",
                      u_hub.in_queue.size(), u_hub.in_credits, case_name));
        break;
      end
    end
  endtask

  task automatic wait_up();
    int cycles = 0;
    while (!(msg_in_bridge_up && msg_out_bridge_up)) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > 20000) begin
        `BENCH_ERROR(("link: bridge levels did not rise in case %s", case_name));
      end
    end
    repeat (64) @(posedge clk_core);
  endtask

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------
  // A read that drives junk on ahb_hwdata, which the slave must ignore
  task automatic check_junk_read(input logic [15:0] addr, input logic [31:0] data, input logic [31:0] mask,
                                 input logic [31:0] junk, input ahb_response_t response);
    if (response.cut || response.error) begin
      `BENCH_ERROR(("ahb: read of %04h with %08h on hwdata got %s in case %s", addr, junk,
                    response.error ? "ERROR" : "no response", case_name));
    end else if ((response.rdata & mask) != data) begin
      `BENCH_ERROR(("ahb: read of %04h with %08h on hwdata gave %08h, expected %08h under mask %08h in case %s",
                    addr, junk, response.rdata, data, mask, case_name));
    end
  endtask

  task automatic command_register(input string op);
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] other;
    logic [31:0] mask;
    logic [31:0] value;
    int expected;
    ahb_response_t response;

    if (op == "w") begin
      addr = 16'(read_hex());
      data = 32'(read_hex());
      expected = read_int();
      ahb_access(1, addr, data, 2, response);
      if (response.cut || int'(response.error) != expected) begin
        `BENCH_ERROR(("ahb: write of %08h to %04h got %s, expected %s in case %s", data, addr,
                      response.error ? "ERROR" : "OKAY", expected ? "ERROR" : "OKAY", case_name));
      end
    end else if (op == "r") begin
      addr = 16'(read_hex());
      data = 32'(read_hex());
      mask = 32'(read_hex());
      ahb_read(addr, value);
      if ((value & mask) != data) begin
        `BENCH_ERROR(("ahb: read of %04h gave %08h, expected %08h under mask %08h in case %s",
                      addr, value, data, mask, case_name));
      end
    end else if (op == "re") begin
      addr = 16'(read_hex());
      expected = read_int();
      ahb_access(expected, addr, 32'h5A5A_0F0F, read_int(), response);
      if (!response.error) begin
        `BENCH_ERROR(("ahb: access to %04h got OKAY, expected ERROR in case %s", addr, case_name));
      end
    end else if (op == "ra") begin
      addr = 16'(read_hex());
      data = 32'(read_hex());
      other = 32'(read_hex());
      mask = 32'(read_hex());
      ahb_read(addr, value);
      if ((value & mask) != data && (value & mask) != other) begin
        `BENCH_ERROR(("ahb: read of %04h gave %08h, expected %08h or %08h in case %s",
                      addr, value, data, other, case_name));
      end
    end else if (op == "rfirst") begin
      addr = 16'(read_hex());
      data = 32'(read_hex());
      other = 32'(read_hex());
      if (first_pending) begin
        ahb_wait_response(response);
        first_pending = 0;
        if (response.waits == 0 && !response.error && (first_mask & RESET_AHB) == 0) begin
          `BENCH_ERROR(("ahb: zero-wait OKAY to a write in the first cycle after rst_core_n in case %s",
                        case_name));
        end
        first_done = !response.error && !response.cut && response.waits != 0;
      end
      ahb_read(addr, value);
      if (value != (first_done ? other : data)) begin
        `BENCH_ERROR(("ahb: first-cycle write to %04h %s, yet the register reads %08h in case %s",
                      addr, first_done ? "completed" : "was refused or ignored", value, case_name));
      end
    end else if (op == "rj") begin
      addr = 16'(read_hex());
      data = 32'(read_hex());
      mask = 32'(read_hex());
      other = 32'(read_hex());
      ahb_access(0, addr, other, 2, response);
      check_junk_read(addr, data, mask, other, response);
    end else if (op == "pair") begin
      int most_waits;
      logic [15:0] write_addr;
      logic [31:0] write_data;
      ahb_response_t second;
      write_addr = 16'(read_hex());
      write_data = 32'(read_hex());
      expected = read_int();
      most_waits = read_int();
      u_ahb.push(1, write_addr, write_data, 2, 0);
      addr = 16'(read_hex());
      data = 32'(read_hex());
      mask = 32'(read_hex());
      other = 32'(read_hex());
      u_ahb.push(0, addr, other, 2, 0);
      ahb_wait_response(response);
      ahb_wait_response(second);
      if (response.cut || int'(response.error) != expected) begin
        `BENCH_ERROR(("ahb: write of %08h to %04h got %s, expected %s in case %s", write_data, write_addr,
                      response.error ? "ERROR" : "OKAY", expected ? "ERROR" : "OKAY", case_name));
      end
      if (int'(response.waits) > most_waits) begin
        `BENCH_ERROR(("ahb: write to %04h took %0d wait states, at most %0d allowed in case %s",
                      write_addr, response.waits, most_waits, case_name));
      end
      check_junk_read(addr, data, mask, other, second);
    end else if (op == "firstw") begin
      first_addr = 16'(read_hex());
      first_data = 32'(read_hex());
      first_armed = 1;
    end else if (op == "sum") begin
      int count = read_int();
      int indices [$];
      int low;
      int high;
      int total = 0;
      for (int index = 0; index < count; index++) begin
        indices.push_back(read_int());
      end
      low = read_int();
      high = read_int();
      foreach (indices[index]) begin
        read_counter(indices[index], value);
        total += int'(value[15:0]);
      end
      if (total < low || total > high) begin
        `BENCH_ERROR(("counters: %p sum to %0d, expected %0d to %0d in case %s", indices, total, low, high,
                      case_name));
      end
    end else if (op == "burst") begin
      int count = read_int();
      int kinds [$];
      logic [31:0] datas [$];
      int responses [$];
      for (int index = 0; index < count; index++) begin
        int kind = read_int();
        addr = 16'(read_hex());
        data = 32'(read_hex());
        kinds.push_back(kind);
        datas.push_back(data);
        responses.push_back(read_int());
        u_ahb.push(kind, addr, data, 2, read_int());
      end
      foreach (kinds[index]) begin
        ahb_wait_response(response);
        if (response.cut || int'(response.error) != responses[index]) begin
          `BENCH_ERROR(("ahb: burst item %0d got %s in case %s", index, response.error ? "ERROR" : "OKAY",
                        case_name));
        end
        if (kinds[index] == 0 && !response.error && response.rdata != datas[index]) begin
          `BENCH_ERROR(("ahb: burst read %0d gave %08h, expected %08h in case %s", index, response.rdata,
                        datas[index], case_name));
        end
        if (kinds[index] >= 2 && response.waits != 0) begin
          `BENCH_ERROR(("ahb: burst item %0d of kind %0d took %0d wait states in case %s", index,
                        kinds[index], response.waits, case_name));
        end
      end
    end else if (op == "ahbcut") begin
      int write = read_int();
      int reset_mask;
      int delay_ps;
      int length_ns;
      int issued;
      addr = 16'(read_hex());
      data = 32'(read_hex());
      reset_mask = read_int();
      delay_ps = read_int();
      length_ns = read_int();
      issued = u_ahb.started;
      u_ahb.push(write, addr, data, 2, 0);
      while (u_ahb.started == issued) begin
        @(posedge clk_ahb);
      end
      #(real'(delay_ps) * 1ps);
      apply_reset(reset_mask, length_ns);
      ahb_wait_response(response);
      if ((reset_mask & RESET_AHB) == 0) begin
        if (response.cut) begin
          `BENCH_ERROR(("ahb: access cut by rst_core_n got no response in case %s", case_name));
        end
        if (!write && !response.error && response.rdata != data) begin
          `BENCH_ERROR(("ahb: read of %04h across rst_core_n gave %08h with OKAY, expected %08h in case %s",
                        addr, response.rdata, data, case_name));
        end
      end
    end else begin
      $fatal(1, "case file: unknown command %s after case %s", op, case_name);
    end
  endtask

  task automatic command_traffic(input string op);
    if (op == "rx") begin
      int port = read_int();
      int tag = read_int();
      logic [63:0] deadline = read_hex();
      int count = read_int();
      logic [7:0] keep = 8'(read_hex());
      for (int index = 0; index < count; index++) begin
        logic [63:0] word = read_hex();
        logic [7:0] word_keep = index == count - 1 ? keep : (index == hole_index ? hole_keep : 8'hFF);
        if (port == 0) begin
          u_rx0.push(word, word_keep, index == count - 1, tag, deadline, index);
        end else begin
          u_rx1.push(word, word_keep, index == count - 1, tag, deadline, index);
        end
      end
      hole_index = -1;
    end else if (op == "hole") begin
      hole_index = read_int();
      hole_keep = 8'(read_hex());
    end else if (op == "msg") begin
      int channel = read_int();
      int gap = read_int();
      int count = read_int();
      logic [7:0] keep = 8'(read_hex());
      for (int index = 0; index < count; index++) begin
        u_hub.push_word(read_hex(), index == count - 1 && index > 0 ? keep : 8'hFF, channel,
                        index == 0, index == count - 1, gap, message_count);
      end
      message_count++;
    end else if (op == "msgraw") begin
      // Words that break the message framing of the interface: bit i of the
      // two masks sets msg_in_first and msg_in_last on word i
      int channel = read_int();
      int gap = read_int();
      int count = read_int();
      logic [31:0] first_mask = 32'(read_hex());
      logic [31:0] last_mask = 32'(read_hex());
      if (count < 1 || count > 32) begin
        $fatal(1, "case file: msgraw of %0d words in case %s", count, case_name);
      end
      for (int index = 0; index < count; index++) begin
        u_hub.push_word(read_hex(), 8'hFF, channel, first_mask[index], last_mask[index], gap, message_count);
      end
      message_count++;
    end else if (op == "out") begin
      out_message_t message;
      message = '0;
      message.channel = 5'(read_int());
      message.tag = read_int();
      message.flags = 8'(read_int());
      message.group = 8'(read_int());
      message.nwords = 8'(read_int());
      message.keep_last = 8'(read_hex());
      for (int index = 0; index < int'(message.nwords); index++) begin
        message.words[index] = read_hex();
      end
      egress_scoreboard::expect_message(message);
      if ((message.flags & OPTIONAL) == 0) begin
        messages_required++;
      end
    end else if (op == "due") begin
      int tag = read_int();
      egress_scoreboard::register_due(tag, read_hex());
    end else if (op == "frame") begin
      frame_item_t item;
      int stream;
      item = '0;
      stream = read_int();
      item.seq = 8'(read_int());
      item.port = 1'(read_int());
      item.transit = 32'(read_hex());
      item.timeout = 32'(read_hex());
      item.flags = 8'(read_int());
      item.nbytes = 8'(read_int());
      item.nmsg = 8'(read_int());
      for (int index = 0; index < int'(item.nmsg); index++) begin
        item.msg_index[index] = read_int();
      end
      for (int index = 0; index < int'(item.nmsg); index++) begin
        item.offsets[index] = 8'(read_int());
      end
      for (int index = 0; index < (int'(item.nbytes) + 7) / 8; index++) begin
        item.words[index] = read_hex();
      end
      frame_scoreboard::expect_frame(stream, item);
      if ((item.flags & OPTIONAL) == 0) begin
        frames_required++;
      end
    end else if (op == "amsg" || op == "omsg") begin
      acf_item_t item;
      int stream;
      item = '0;
      item.optional = op == "omsg";
      stream = read_int();
      item.port = 1'(read_int());
      item.transit = 32'(read_hex());
      item.msg_index = read_int();
      item.nbytes = 8'(read_int());
      for (int index = 0; index < (int'(item.nbytes) + 7) / 8; index++) begin
        item.words[index] = read_hex();
      end
      frame_scoreboard::expect_acf(stream, item);
    end else if (op == "seq") begin
      int stream = read_int();
      int value = read_int();
      frame_scoreboard::set_message_mode(stream, value, read_hex());
    end else begin
      command_register(op);
    end
  endtask

  task automatic command_control(input string op);
    logic [63:0] value;
    logic [31:0] counter_value;
    if (op == "case") begin
      void'($fscanf(fd, "%s", case_name));
      $display("[%0t] case %s, gPTP %0h", $realtime, case_name, gptp_time);
    end else if (op == "channels") begin
      if (read_int() != NUM_CHANNELS) begin
        $fatal(1, "case file written for another NUM_CHANNELS than the bench's %0d", NUM_CHANNELS);
      end
    end else if (op == "gptp") begin
      u_gptp.set_time(read_hex());
      @(posedge clk_core);
    end else if (op == "jump") begin
      u_gptp.jump(read_long());
      @(posedge clk_core);
    end else if (op == "rate") begin
      u_gptp.set_rate(read_int());
    end else if (op == "wait") begin
      repeat (read_int()) @(posedge clk_core);
    end else if (op == "until") begin
      value = read_hex();
      while (gptp_time < value) begin
        @(posedge clk_core);
      end
    end else if (op == "by") begin
      value = read_hex();
      if (gptp_time > value) begin
        `BENCH_ERROR(("schedule: gPTP time %0h is past %0h, so open frames may time out early in case %s",
                      gptp_time, value, case_name));
      end
    end else if (op == "reset") begin
      int mask = read_int();
      apply_reset(mask, read_int());
    end else if (op == "cut") begin
      int kind = read_int();
      int first = read_int();
      int second = read_int();
      int third = read_int();
      int delay_ps = read_int();
      int mask = read_int();
      int length_ns = read_int();
      wait_for(kind, first, second, third);
      if (delay_ps < 0) begin
        delay_ps = int'(random_below(64'd1000000));
      end
      #(real'(delay_ps) * 1ps);
      apply_reset(mask, length_ns);
    end else if (op == "event") begin
      int kind = read_int();
      int first = read_int();
      int second = read_int();
      wait_for(kind, first, second, read_int());
    end else if (op == "hubcut") begin
      int link = read_int();
      int kind = read_int();
      int first = read_int();
      int second = read_int();
      int third = read_int();
      int length_ns = read_int();
      wait_for(kind, first, second, third);
      u_hub.set_level(link, 1'b0);
      #(real'(length_ns) * 1ns);
      u_hub.set_level(link, 1'b1);
    end else if (op == "hublevel") begin
      int link = read_int();
      u_hub.set_level(link, 1'(read_int()));
    end else if (op == "hold") begin
      int channel = read_int();
      int held = read_int();
      held_mask[channel] = 1'(held);
      u_hub.set_hold(channel, 1'(held));
    end else if (op == "grant") begin
      int channel = read_int();
      held_mask[channel] = 1'b0;
      u_hub.grant(channel, read_int());
    end else if (op == "ready") begin
      int port = read_int();
      int mode = read_int();
      if (port == 0) begin
        u_tx0.set_mode(mode, next_random(random_state));
      end else begin
        u_tx1.set_mode(mode, next_random(random_state));
      end
    end else if (op == "up") begin
      wait_up();
    end else if (op == "rxwait") begin
      while (!(u_rx0.idle() && u_rx1.idle())) begin
        @(posedge clk_core);
      end
      repeat (32) @(posedge clk_core);
    end else if (op == "msgidle") begin
      wait_message_idle();
    end else if (op == "drain") begin
      wait_drained(read_int());
    end else if (op == "flush") begin
      egress_scoreboard::flush();
      frame_scoreboard::flush();
    end else if (op == "stalled") begin
      int port = read_int();
      int state = read_int();
      int polls = 0;
      do begin
        ahb_read(16'h0004, counter_value);
        polls++;
        if (polls > 20000) begin
          `BENCH_ERROR(("status: port %0d stalled bit never became %0d in case %s", port, state, case_name));
        end
      end while (int'(counter_value[10 + port]) != state);
    end else if (op == "taken") begin
      logic [31:0] accepted, dropped;
      int all_taken = read_int();
      int none_taken = read_int();
      read_counter(13, accepted);
      read_counter(14, dropped);
      $display("tx: %0d optional messages left out of the frames", frame_scoreboard::skipped);
      if (int'(accepted[15:0]) != all_taken - frame_scoreboard::skipped ||
          int'(dropped[15:0]) != none_taken + frame_scoreboard::skipped) begin
        `BENCH_ERROR(("tx: TX_ACCEPTED %0d and TX_DROPPED %0d, but %0d optional messages are missing from the frames, so %0d and %0d were expected in case %s",
                      accepted[15:0], dropped[15:0], frame_scoreboard::skipped,
                      all_taken - frame_scoreboard::skipped, none_taken + frame_scoreboard::skipped, case_name));
      end
    end else if (op == "balance") begin
      logic [31:0] frames0, frames1, stalled, flushed;
      int seen;
      read_counter(15, frames0);
      read_counter(16, frames1);
      read_counter(17, stalled);
      read_counter(18, flushed);
      seen = frame_scoreboard::received_in(int'(core_epoch));
      if (frames0 + frames1 != 32'(seen) + stalled + flushed) begin
        `BENCH_ERROR(("tx: %0d + %0d frames closed, but %0d received, %0d discarded as stalled and %0d flushed in case %s",
                      frames0, frames1, seen, stalled, flushed, case_name));
      end
    end else if (op == "measure") begin
      int mask = read_int();
      measure_rx = mask[0];
      measure_tx = mask[1];
    end else if (op == "latency") begin
      print_latency = 1'(read_int());
    end else if (op == "heapop") begin
      ahb_read(16'h0008, counter_value);
      $display("FIGURE heap_op_cycles %0d", counter_value[3:0]);
      if (counter_value[3:0] == 0 || counter_value[3:0] > 4'd8) begin
        `BENCH_ERROR(("heap: longest insert or removal %0d core cycles, expected 1 to 8", counter_value[3:0]));
      end
    end else if (op == "figures") begin
      longint offered = u_rx0.offered + u_rx1.offered;
      longint accepted = u_rx0.accepted + u_rx1.accepted;
      longint ready = u_tx0.ready_cycles + u_tx1.ready_cycles;
      longint sent = u_tx0.word_cycles + u_tx1.word_cycles;
      int rx_pct = offered == 0 ? 0 : int'(100 * accepted / offered);
      int tx_pct = ready == 0 ? 0 : int'(100 * sent / ready);
      $display("receive words %0d of %0d offered, transmit words %0d in %0d ready cycles",
               accepted, offered, sent, ready);
      $display("FIGURE rx_line_rate_pct %0d", rx_pct);
      $display("FIGURE tx_line_rate_pct %0d", tx_pct);
      if (rx_pct < 100) begin
        `BENCH_ERROR(("receive line rate %0d%%, required 100%%", rx_pct));
      end
      if (tx_pct < 99) begin
        `BENCH_ERROR(("transmit line rate %0d%%, required 99%%", tx_pct));
      end
    end else begin
      command_traffic(op);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Closing checks and verdict
  // ---------------------------------------------------------------------------
  task automatic close_run();
    int messages;
    int frames;
    wait_drained(20000);
    messages = egress_scoreboard::messages_seen;
    frames = frame_scoreboard::frames_seen;
    if (print_latency) begin
      if (egress_scoreboard::latency_count == 0) begin
        `BENCH_ERROR(("latency: no release latency was measured"));
      end
      $display("FIGURE release_latency_cycles %0d", egress_scoreboard::latency_max);
    end
    $display("%0d hub messages and %0d frames checked, %0d core cycles", messages, frames, cycle);
    if (messages < messages_required || frames < frames_required) begin
      `BENCH_ERROR(("closing: %0d of %0d required hub messages and %0d of %0d required frames checked",
                    messages, messages_required, frames, frames_required));
    end
    $display("FIGURE cycles %0d", cycle);
    if (acf_tb_pkg::error_count != 0) begin
      $display("BENCH FAIL: %0d errors", acf_tb_pkg::error_count);
    end else begin
      $display("BENCH PASS");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  initial begin
    string op;
    string rest;
    egress_scoreboard::init();
    frame_scoreboard::init();
    if (!$value$plusargs("test=%s", test_name)) begin
      $fatal(1, "no +test=NAME given");
    end
    fd = $fopen({"tests/cases/", test_name, ".txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open tests/cases/%s.txt", test_name);
    end
    $display("run %s, seed %0d, clk_core %0.4f ns", test_name, seed, core_period_ns);

    while ($fscanf(fd, "%s", op) == 1) begin
      if (op.len() > 0 && op[0] == "#") begin
        void'($fgets(rest, fd));
      end else if (op == "end") begin
        break;
      end else begin
        command_control(op);
      end
    end
    if (op != "end") begin
      $fatal(1, "case file ends without end, after case %s", case_name);
    end

    close_run();
    $finish;
  end

endmodule
