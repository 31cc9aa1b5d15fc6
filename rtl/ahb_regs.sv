// =============================================================================
// ahb_regs.sv : AHB-Lite slave of the register interface
// =============================================================================

module ahb_regs (
  input  logic        clk_ahb,
  input  logic        rst_ahb_n,

  // AHB-Lite slave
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

  // Crossing, AHB side
  input  logic        core_up,
  input  logic        crossing_free,
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  // ---------------------------------------------------------------------------
  // Data phase states
  // ---------------------------------------------------------------------------
  localparam logic [2:0] IDLE         = 3'd0;
  localparam logic [2:0] WRITE_DATA   = 3'd1;
  localparam logic [2:0] LAUNCH       = 3'd2;
  localparam logic [2:0] CROSSING     = 3'd3;
  localparam logic [2:0] RESPOND      = 3'd4;
  localparam logic [2:0] DONE         = 3'd5;
  localparam logic [2:0] ERROR_FIRST  = 3'd6;
  localparam logic [2:0] ERROR_SECOND = 3'd7;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  // Kept in its written encoding, as the flow synthesizes it without

  // state machine recoding

  (* fsm_encoding = "none" *)

  logic [2:0]  state;
  logic [2:0]  state_next;
  logic        address_phase;
  logic        mapped;
  logic        transfer_valid;
  logic        hresp_next;
  logic        hreadyout_next;
  logic        write_pending;
  logic [15:0] addr_pending;
  logic [31:0] hwdata_port;

  // ---------------------------------------------------------------------------
  // Address phase check
  // ---------------------------------------------------------------------------
  // The address-phase inputs feed the next state directly, because a wait
  // state must be on ahb_hreadyout in the first data-phase cycle.
  assign address_phase  = ahb_hreadyout &
                          ahb_hsel &
                          ahb_hready &
                          ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ));

  assign mapped         = (ahb_haddr[15:9] == 7'd0) |
                          (ahb_haddr[15:12] == 4'h1) |
                          (ahb_haddr[15:13] == 3'b001);

  assign transfer_valid = core_up &
                          mapped &
                          (ahb_hsize == 3'd2) &
                          (ahb_haddr[1:0] == 2'd0);

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------
  always_comb begin
    state_next = state;
    case (state)
      IDLE, DONE, ERROR_SECOND: begin
        state_next = IDLE;
        if (address_phase) begin
          if (!transfer_valid) begin
            state_next = ERROR_FIRST;
          end else if (ahb_hwrite) begin
            state_next = WRITE_DATA;
          end else begin
            state_next = LAUNCH;
          end
        end
      end
      WRITE_DATA: begin
        state_next = LAUNCH;
      end
      LAUNCH: begin
        if (!core_up) begin
          state_next = ERROR_FIRST;
        end else if (crossing_free) begin
          state_next = CROSSING;
        end
      end
      CROSSING: begin
        if (!core_up) begin
          state_next = ERROR_FIRST;
        end else if (access_done) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        state_next = ahb_hresp ? ERROR_SECOND : DONE;
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign access_start = (state == LAUNCH) & crossing_free;

  // ---------------------------------------------------------------------------
  // Response outputs
  // ---------------------------------------------------------------------------
  // RESPOND carries the core's error bit straight into ahb_hresp, so an
  // error answer is already the first ERROR cycle and the crossing data
  // reaches one flop through one select.
  assign hreadyout_next = (state_next == IDLE) |
                          (state_next == DONE) |
                          (state_next == ERROR_SECOND);

  always_comb begin
    hresp_next = (state_next == ERROR_FIRST) | (state_next == ERROR_SECOND);
    if (state_next == RESPOND) begin
      hresp_next = access_error;
    end
  end

  always_ff @(posedge clk_ahb) begin
    if (!rst_ahb_n) begin
      state         <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      state         <= state_next;
      ahb_hreadyout <= hreadyout_next;
      ahb_hresp     <= hresp_next;
    end
  end

  always_ff @(posedge clk_ahb) begin
    if (!rst_ahb_n) begin
      ahb_hrdata <= '0;
    end else if ((state == CROSSING) & core_up & access_done & !write_pending) begin
      ahb_hrdata <= access_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Access held for the crossing
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_ahb) begin
    if (!rst_ahb_n) begin
      write_pending <= 1'b0;
    end else if (address_phase & transfer_valid) begin
      write_pending <= ahb_hwrite;
    end
  end

  always_ff @(posedge clk_ahb) begin
    if (address_phase & transfer_valid) begin
      addr_pending <= ahb_haddr;
    end
  end

  // Port register of the write data, with no logic in front of it. The master
  // holds ahb_hwdata through the wait states, so it is valid here from the
  // second data-phase cycle.
  always_ff @(posedge clk_ahb) begin
    hwdata_port <= ahb_hwdata;
  end

  assign access_write = write_pending;
  assign access_addr  = addr_pending;
  assign access_wdata = hwdata_port;

endmodule
