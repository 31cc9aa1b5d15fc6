// =============================================================================
// reg_crossing.sv : four-phase register handshake, clk_ahb to clk
// =============================================================================

module reg_crossing (
  // AHB side
  input  logic        clk_ahb,
  input  logic        rst_ahb_n,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,
  output logic        crossing_free,
  output logic        core_up,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        core_start,
  output logic        core_write,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [31:0] core_rdata
);

  logic        request;
  logic        releasing;
  logic        acknowledge_ahb;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  logic        request_core;
  logic        ahb_up;
  logic        busy;
  logic        discard;
  logic        acknowledge;
  logic        acknowledge_error;
  logic [31:0] acknowledge_rdata;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  sync_bit u_acknowledge_sync (
    .clk (clk_ahb),
    .d   (acknowledge),
    .q   (acknowledge_ahb)
  );

  sync_bit u_core_up_sync (
    .clk (clk_ahb),
    .d   (rst_n),
    .q   (core_up)
  );

  sync_bit u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  sync_bit u_ahb_up_sync (
    .clk (clk),
    .d   (rst_ahb_n),
    .q   (ahb_up)
  );

  // ---------------------------------------------------------------------------
  // AHB side
  // ---------------------------------------------------------------------------
  // The acknowledge is looked at only while the core is seen out of reset.
  // A request cut by a core reset is dropped at once, and the next one waits
  // for core_up, so the core never finds a request left over from before.
  assign crossing_free = !request & !releasing & !acknowledge_ahb & core_up;
  assign access_done   = request & acknowledge_ahb & core_up;
  assign access_error  = acknowledge_error;
  assign access_rdata  = acknowledge_rdata;

  always_ff @(posedge clk_ahb) begin
    if (!rst_ahb_n) begin
      request   <= 1'b0;
      releasing <= 1'b0;
    end else begin
      if (access_start) begin
        request <= 1'b1;
      end else if (access_done | !core_up) begin
        request <= 1'b0;
      end

      if (access_done) begin
        releasing <= 1'b1;
      end else if (!acknowledge_ahb | !core_up) begin
        releasing <= 1'b0;
      end
    end
  end

  // Held request data, stable while request is high. It has no reset, so an
  // AHB reset never changes it under a core that may be sampling it.
  always_ff @(posedge clk_ahb) begin
    if (access_start) begin
      held_write <= access_write;
      held_addr  <= access_addr;
      held_wdata <= access_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  // A request is taken only while the AHB side is seen out of reset. If the
  // AHB side goes into reset, or drops its request, while the core is busy,
  // the access still runs to its answer (a group always gets to answer), but
  // the answer is discarded and no acknowledge is raised.
  assign core_start = request_core & ahb_up & !busy & !acknowledge;
  assign core_write = held_write;
  assign core_addr  = held_addr;
  assign core_wdata = held_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      discard     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (core_start) begin
        busy <= 1'b1;
      end else if (core_done) begin
        busy <= 1'b0;
      end

      if (core_done) begin
        discard <= 1'b0;
      end else if (busy & (!ahb_up | !request_core)) begin
        discard <= 1'b1;
      end

      if (busy & core_done & !discard & ahb_up & request_core) begin
        acknowledge <= 1'b1;
      end else if (!request_core | !ahb_up) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Held answer, stable while acknowledge is high. It is loaded in every busy
  // cycle, so it holds the answer from the cycle of core_done on, and the
  // wide load enable is a plain flop rather than the late core_done. No
  // reset, for the same reason as the held request.
  always_ff @(posedge clk) begin
    if (busy) begin
      acknowledge_error <= core_error;
      acknowledge_rdata <= core_rdata;
    end
  end

endmodule
