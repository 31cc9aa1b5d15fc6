// =============================================================================
// tx_stream_table.sv : transmit stream table and channel map
// =============================================================================

module tx_stream_table
  import acf_pkg::*;
#(
  parameter int NUM_CHANNELS = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  // Configuration bus
  input  logic                      cfg_req,
  input  logic                      cfg_write,
  input  logic [15:0]               cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_done,
  output logic                      cfg_error,
  output logic [31:0]               cfg_rdata,

  // Stream table
  output logic [TX_STREAMS*64-1:0]  stream_id,
  output logic [TX_STREAMS*32-1:0]  stream_transit,
  output logic [TX_STREAMS*24-1:0]  stream_timeout,
  output logic [TX_STREAMS-1:0]     stream_port,
  output logic [TX_STREAMS-1:0]     stream_enable,
  output logic [NUM_CHANNELS-1:0]   map_valid,
  output logic [NUM_CHANNELS*5-1:0] map_stream,

  // Enable and disable requests to the packer
  output logic                      cmd_valid,
  output logic                      cmd_enable,
  output logic [4:0]                cmd_stream,
  input  logic                      cmd_done
);

  localparam logic [1:0] FIELD_ID_LO   = 2'd0;
  localparam logic [1:0] FIELD_ID_HI   = 2'd1;
  localparam logic [1:0] FIELD_TRANSIT = 2'd2;
  localparam logic [1:0] FIELD_CTRL    = 2'd3;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  logic       hit_stream;
  logic       hit_map;
  logic [4:0] stream;
  logic [1:0] field;
  logic [4:0] channel;

  assign hit_stream = cfg_addr[15:9] == REG_TX_STREAMS[15:9] && cfg_addr[1:0] == 2'd0;
  assign hit_map    = cfg_addr[15:12] == REG_CHANNEL_MAP[15:12] && cfg_addr[1:0] == 2'd0
                   && 32'(cfg_addr[11:2]) < NUM_CHANNELS;
  assign stream     = cfg_addr[8:4];
  assign field      = cfg_addr[3:2];
  assign channel    = cfg_addr[6:2];

  // ---------------------------------------------------------------------------
  // Selected entry
  // ---------------------------------------------------------------------------
  logic [31:0] id_lo_now;
  logic [31:0] id_hi_now;
  logic [31:0] transit_now;
  logic [23:0] timeout_now;
  logic        port_now;
  logic        enable_now;
  logic [31:0] ctrl_now;
  logic        map_valid_now;
  logic [4:0]  map_stream_now;

  always_comb begin
    id_lo_now      = stream_id[64*stream +: 32];
    id_hi_now      = stream_id[64*stream + 32 +: 32];
    transit_now    = stream_transit[32*stream +: 32];
    timeout_now    = stream_timeout[24*stream +: 24];
    port_now       = stream_port[stream];
    enable_now     = stream_enable[stream];
    ctrl_now       = {enable_now, 6'd0, port_now, timeout_now};
    map_valid_now  = 1'b0;
    map_stream_now = 5'd0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (channel == c[4:0]) begin
        map_valid_now  = map_valid[c];
        map_stream_now = map_stream[5*c +: 5];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Access decision
  // ---------------------------------------------------------------------------
  logic        write_stream;
  logic        write_map;
  logic        refuse;
  logic        request_command;
  logic        command_enable;
  logic [31:0] read_value;

  // An enabled stream accepts only a TX_CTRL write that leaves bits 24 to 0
  // as they are, so that it can be disabled.
  always_comb begin
    write_stream    = 1'b0;
    write_map       = 1'b0;
    refuse          = 1'b0;
    request_command = 1'b0;
    command_enable  = 1'b0;
    read_value      = 32'd0;
    if (hit_stream) begin
      case (field)
        FIELD_ID_LO:   read_value = id_lo_now;
        FIELD_ID_HI:   read_value = id_hi_now;
        FIELD_TRANSIT: read_value = transit_now;
        default:       read_value = ctrl_now;
      endcase
      if (cfg_write) begin
        if (enable_now) begin
          if (field != FIELD_CTRL || cfg_wdata[24:0] != ctrl_now[24:0]) begin
            refuse = 1'b1;
          end else if (!cfg_wdata[31]) begin
            request_command = 1'b1;
          end
        end else begin
          write_stream    = 1'b1;
          request_command = field == FIELD_CTRL && cfg_wdata[31];
          command_enable  = 1'b1;
        end
      end
    end else if (hit_map) begin
      read_value = {map_valid_now, 26'd0, map_stream_now};
      write_map  = cfg_write;
    end else begin
      refuse = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done   <= 1'b0;
      cfg_error  <= 1'b0;
      cfg_rdata  <= 32'd0;
      cmd_valid  <= 1'b0;
      cmd_enable <= 1'b0;
      cmd_stream <= 5'd0;
    end else begin
      cfg_done <= 1'b0;
      if (cmd_valid) begin
        if (cmd_done) begin
          cmd_valid <= 1'b0;
          cfg_done  <= 1'b1;
          cfg_error <= 1'b0;
          cfg_rdata <= 32'd0;
        end
      end else if (cfg_req) begin
        if (request_command) begin
          cmd_valid  <= 1'b1;
          cmd_enable <= command_enable;
          cmd_stream <= stream;
        end else begin
          cfg_done  <= 1'b1;
          cfg_error <= refuse;
          cfg_rdata <= cfg_write || refuse ? 32'd0 : read_value;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Enable bits, changed only when the packer has taken the request
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_enable <= '0;
    end else if (cmd_valid && cmd_done) begin
      stream_enable[cmd_stream] <= cmd_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Stream registers, one clock gate per register
  // ---------------------------------------------------------------------------
  logic write_accept;

  assign write_accept = cfg_req && !cmd_valid && write_stream;

  for (genvar m = 0; m < TX_STREAMS; m++) begin : g_stream
    logic        id_lo_clk;
    logic        id_hi_clk;
    logic        transit_clk;
    logic        ctrl_clk;
    logic [31:0] id_lo;
    logic [31:0] id_hi;
    logic [31:0] transit;
    logic [24:0] ctrl;
    logic        selected;

    assign selected = write_accept && stream == m;

    clock_gate u_id_lo_gate (
      .clk         (clk),
      .enable      (selected && field == FIELD_ID_LO),
      .test_enable (test_enable),
      .gated_clk   (id_lo_clk)
    );

    clock_gate u_id_hi_gate (
      .clk         (clk),
      .enable      (selected && field == FIELD_ID_HI),
      .test_enable (test_enable),
      .gated_clk   (id_hi_clk)
    );

    clock_gate u_transit_gate (
      .clk         (clk),
      .enable      (!rst_n || (selected && field == FIELD_TRANSIT)),
      .test_enable (test_enable),
      .gated_clk   (transit_clk)
    );

    clock_gate u_ctrl_gate (
      .clk         (clk),
      .enable      (!rst_n || (selected && field == FIELD_CTRL)),
      .test_enable (test_enable),
      .gated_clk   (ctrl_clk)
    );

    always_ff @(posedge id_lo_clk) begin
      id_lo <= cfg_wdata;
    end

    always_ff @(posedge id_hi_clk) begin
      id_hi <= cfg_wdata;
    end

    always_ff @(posedge transit_clk) begin
      if (!rst_n) begin
        transit <= 32'd0;
      end else begin
        transit <= cfg_wdata;
      end
    end

    always_ff @(posedge ctrl_clk) begin
      if (!rst_n) begin
        ctrl <= 25'd0;
      end else begin
        ctrl <= cfg_wdata[24:0];
      end
    end

    assign stream_id[64*m +: 64]      = {id_hi, id_lo};
    assign stream_transit[32*m +: 32] = transit;
    assign stream_timeout[24*m +: 24] = ctrl[23:0];
    assign stream_port[m]             = ctrl[24];
  end

  // ---------------------------------------------------------------------------
  // Channel map
  // ---------------------------------------------------------------------------
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        map_valid[c]          <= 1'b0;
        map_stream[5*c +: 5]  <= 5'd0;
      end else if (cfg_req && !cmd_valid && write_map && channel == c) begin
        map_valid[c]          <= cfg_wdata[31];
        map_stream[5*c +: 5]  <= cfg_wdata[4:0];
      end
    end
  end

endmodule
