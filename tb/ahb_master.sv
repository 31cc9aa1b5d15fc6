// =============================================================================
// ahb_master.sv : AHB-Lite master and response monitor
// =============================================================================

module ahb_master
  import acf_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hready,
  input  logic        hresp
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  ahb_request_t   requests [$];
  ahb_response_t  responses [$];
  ahb_request_t   address_item;
  ahb_request_t   data_item;
  bit         address_valid = 0;
  bit         data_valid = 0;
  bit         data_real = 0;
  int         waits = 0;
  int         idle_count = 0;
  bit         error_first = 0;
  int         reset_cycles = 0;
  int         started = 0;
  int         stuck_cycles = 0;

  logic        hsel_next = 1'b1;
  logic [15:0] haddr_next = '0;
  logic [1:0]  htrans_next = IDLE;
  logic        hwrite_next = 1'b0;
  logic [2:0]  hsize_next = 3'd2;
  logic [31:0] hwdata_next = '0;

  initial begin
    hsel = 1'b1;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    address_item = '0;
    data_item = '0;
  end

  function automatic void push(input int kind, input logic [15:0] addr, input logic [31:0] wdata,
                               input int size, input int idle_after);
    ahb_request_t item;
    item.kind = 3'(kind);
    item.addr = addr;
    item.wdata = wdata;
    item.size = 3'(size);
    item.idle_after = 8'(idle_after);
    requests.push_back(item);
  endfunction

  function automatic bit quiet();
    return requests.size() == 0 && !address_valid && !data_valid;
  endfunction

  function automatic void apply_next();
    hsel = hsel_next;
    haddr = haddr_next;
    htrans = htrans_next;
    hwrite = hwrite_next;
    hsize = hsize_next;
    hwdata = hwdata_next;
  endfunction

  // Drives the address phase of the next request, or IDLE
  task automatic drive_next();
    if (idle_count > 0 || requests.size() == 0 || !rst_n) begin
      if (idle_count > 0) begin
        idle_count--;
      end
      address_valid = 0;
      hsel_next = 1'b1;
      htrans_next = IDLE;
      hwrite_next = 1'b0;
    end else begin
      address_item = requests.pop_front();
      address_valid = 1;
      idle_count = int'(address_item.idle_after);
      hsel_next = (address_item.kind != 3'd4);
      haddr_next = address_item.addr;
      hsize_next = address_item.size;
      hwrite_next = (address_item.kind == 3'd1 || address_item.kind == 3'd4);
      case (address_item.kind)
        3'd2:    htrans_next = BUSY;
        3'd3:    htrans_next = IDLE;
        default: htrans_next = NONSEQ;
      endcase
      started++;
    end
  endtask

  // Puts the next request on the bus at once, for an access in the first
  // cycle after a reset ends. The caller waits for a falling edge first.
  function automatic void start_now();
    if (requests.size() != 0 && !address_valid && !data_valid) begin
      address_item = requests.pop_front();
      address_valid = 1;
      idle_count = int'(address_item.idle_after);
      hsel_next = 1'b1;
      haddr_next = address_item.addr;
      hsize_next = address_item.size;
      hwrite_next = (address_item.kind == 3'd1);
      htrans_next = NONSEQ;
      apply_next();
      started++;
    end
  endfunction

  always @(posedge clk) if (judging) begin
    ahb_response_t response;
    reset_cycles = rst_n ? 0 : reset_cycles + 1;

    // During rst_ahb_n the slave gives a zero-wait OKAY
    if (reset_cycles > 4 && (!hready || hresp)) begin
      `BENCH_ERROR(("ahb: hreadyout %0b hresp %0b %0d cycles into rst_ahb_n", hready, hresp, reset_cycles));
    end

    // Two-cycle ERROR response
    if (error_first && !(hready && hresp)) begin
      `BENCH_ERROR(("ahb: ERROR response not completed in its second cycle"));
    end
    if (hresp && hready && !error_first && rst_n) begin
      `BENCH_ERROR(("ahb: ERROR response without its first cycle"));
    end
    error_first = hresp && !hready;

    // The master shares rst_ahb_n and abandons its transfer
    if (!rst_n) begin
      if (data_valid) begin
        response = '0;
        response.cut = 1;
        responses.push_back(response);
      end
      if (address_valid) begin
        response = '0;
        response.cut = 1;
        responses.push_back(response);
      end
      data_valid = 0;
      address_valid = 0;
      idle_count = 0;
      hsel_next = 1'b1;
      htrans_next = IDLE;
    end else if (hready) begin
      if (data_valid) begin
        response.error = hresp;
        response.cut = 0;
        response.rdata = hrdata;
        response.waits = 16'(waits);
        responses.push_back(response);
        data_valid = 0;
      end else if (hresp) begin
        `BENCH_ERROR(("ahb: ERROR response to an IDLE cycle"));
      end
      if (address_valid) begin
        data_item = address_item;
        data_valid = 1;
        data_real = (address_item.kind == 3'd0 || address_item.kind == 3'd1);
        waits = 0;
        hwdata_next = address_item.wdata;
      end
      drive_next();
      stuck_cycles = 0;
    end else begin
      if (!data_valid || !data_real) begin
        `BENCH_ERROR(("ahb: wait state without a transfer in its data phase"));
      end
      waits++;
      stuck_cycles++;
      if (stuck_cycles > 20000) begin
        `BENCH_ERROR(("ahb: transfer to %04h held in wait states for %0d cycles", data_item.addr, stuck_cycles));
      end
    end
  end

  // The bus changes on the falling edge, away from the edge that samples it
  always @(negedge clk) begin
    apply_next();
  end

endmodule
