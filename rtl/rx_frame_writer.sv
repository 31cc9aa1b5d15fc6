// =============================================================================
// rx_frame_writer.sv : slot allocation, frame rows and heap offers
// =============================================================================

module rx_frame_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // Words from the parser
  input  logic         store_valid,
  input  logic         store_port,
  input  logic [6:0]   store_slot,
  input  logic [3:0]   store_index,
  input  logic [63:0]  store_data,
  input  logic         store_last,
  output logic [1:0]   row_pending,

  // Slot allocation and frame results
  input  logic         alloc_take,
  output logic         alloc_any,
  output logic [6:0]   alloc_slot,
  input  logic [6:0]   finish_slot,
  output logic         finish_slot_busy,
  input  logic         discard_valid,
  input  logic         commit_valid,
  input  logic [23:0]  commit_key,
  output logic         commit_room,

  // Heap insert
  output logic         ins_valid,
  output logic [6:0]   ins_slot,
  output logic [23:0]  ins_key,
  input  logic         ins_ready,

  // Frame memory read and slot return
  input  logic         bank_rd_valid,
  input  logic [6:0]   bank_rd_slot,
  input  logic [2:0]   bank_rd_row,
  output logic [127:0] bank_rd_data,
  input  logic         free_valid,
  input  logic [6:0]   free_slot,
  input  logic [127:0] free_bulk
);

  import acf_pkg::*;

  localparam int QUEUE_DEPTH = 4;

  function automatic logic [2:0] lowest8(input logic [7:0] value);
    lowest8 = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (value[i]) begin
        lowest8 = 3'(i);
      end
    end
  endfunction

  function automatic logic [6:0] lowest128(input logic [127:0] value);
    logic [15:0] any;
    logic [2:0]  low [16];
    logic [2:0]  low_half;
    logic [2:0]  high_half;
    logic [3:0]  group;
    for (int g = 0; g < 16; g++) begin
      any[g] = |value[8*g +: 8];
      low[g] = lowest8(value[8*g +: 8]);
    end
    low_half  = lowest8(any[7:0]);
    high_half = lowest8(any[15:8]);
    group     = (|any[7:0]) ? {1'b0, low_half} : {1'b1, high_half};
    lowest128 = {group, low[group]};
  endfunction

  // ===========================================================================
  // Free slot map
  // ===========================================================================

  logic [SLOTS-1:0] free_map;
  logic [SLOTS-1:0] take_mask;
  logic [SLOTS-1:0] return_mask;
  logic [SLOTS-1:0] discard_mask;

  assign alloc_any  = |free_map;
  assign alloc_slot = lowest128(free_map);

  assign take_mask    = alloc_take ? (SLOTS'(1) << alloc_slot) : '0;
  assign return_mask  = free_valid ? (SLOTS'(1) << free_slot) : '0;
  assign discard_mask = discard_valid ? (SLOTS'(1) << finish_slot) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      free_map <= (free_map & ~take_mask) | return_mask | discard_mask | free_bulk;
    end
  end

  // ===========================================================================
  // Row registers, one per port
  // ===========================================================================

  logic [127:0] row_data  [2];
  logic [6:0]   row_slot  [2];
  logic [2:0]   row_index [2];
  logic [1:0]   grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_pending <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (store_valid && (store_port == 1'(p)) && (store_index[0] || store_last)) begin
          row_pending[p] <= 1'b1;
        end else if (grant[p]) begin
          row_pending[p] <= 1'b0;
        end
      end
    end
  end

  // Row halves, one clock gate each
  for (genvar p = 0; p < 2; p++) begin : g_row
    logic low_clk;
    logic high_clk;
    logic port_store;

    assign port_store = store_valid && (store_port == 1'(p));

    clock_gate u_gate_low (
      .clk         (clk),
      .enable      (port_store && !store_index[0]),
      .test_enable (test_enable),
      .gated_clk   (low_clk)
    );

    clock_gate u_gate_high (
      .clk         (clk),
      .enable      (port_store && store_index[0]),
      .test_enable (test_enable),
      .gated_clk   (high_clk)
    );

    logic [63:0] low_word;
    logic [63:0] high_word;
    logic [6:0]  slot;
    logic [2:0]  index;

    always_ff @(posedge low_clk) begin
      low_word <= store_data;
      slot     <= store_slot;
      index    <= store_index[3:1];
    end

    always_ff @(posedge high_clk) begin
      high_word <= store_data;
    end

    assign row_data[p]  = {high_word, low_word};
    assign row_slot[p]  = slot;
    assign row_index[p] = index;
  end

  assign finish_slot_busy = (row_pending[0] && (row_slot[0] == finish_slot))
                         || (row_pending[1] && (row_slot[1] == finish_slot));

  // ===========================================================================
  // Bank access, release reads first
  // ===========================================================================

  logic [3:0]   read_hit;
  logic [1:0]   can_write;
  logic         favor;
  logic         write_port;
  logic         write_any;
  logic [1:0]   write_bank;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic [127:0] bank_data [4];
  logic [1:0]   read_select;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_hit[b] = bank_rd_valid && (bank_rd_slot[1:0] == 2'(b));
    end
    for (int p = 0; p < 2; p++) begin
      can_write[p] = row_pending[p] && !read_hit[row_slot[p][1:0]];
    end
  end

  // One row is written per cycle. When both ports can write, the port that
  // lost the previous conflict goes first.
  assign write_port = (can_write == 2'b11) ? favor : can_write[1];
  assign write_any  = |can_write;
  assign grant      = write_any ? (write_port ? 2'b10 : 2'b01) : 2'b00;
  assign write_bank = row_slot[write_port][1:0];
  assign write_addr = {row_slot[write_port][6:2], row_index[write_port]};
  assign write_data = row_data[write_port];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favor <= 1'b0;
    end else if (can_write == 2'b11) begin
      favor <= !write_port;
    end
  end

  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [7:0] bank_addr [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b]  = write_any && (write_bank == 2'(b));
      bank_enable[b] = read_hit[b] || bank_write[b];
      bank_addr[b]   = read_hit[b] ? {bank_rd_slot[6:2], bank_rd_row} : write_addr;
    end
  end

  sram_256x128 u_rx_bank0 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_addr[0]),
    .wdata  (write_data),
    .rdata  (bank_data[0])
  );

  sram_256x128 u_rx_bank1 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_addr[1]),
    .wdata  (write_data),
    .rdata  (bank_data[1])
  );

  sram_256x128 u_rx_bank2 (
    .clk    (clk),
    .enable (bank_enable[2]),
    .write  (bank_write[2]),
    .addr   (bank_addr[2]),
    .wdata  (write_data),
    .rdata  (bank_data[2])
  );

  sram_256x128 u_rx_bank3 (
    .clk    (clk),
    .enable (bank_enable[3]),
    .write  (bank_write[3]),
    .addr   (bank_addr[3]),
    .wdata  (write_data),
    .rdata  (bank_data[3])
  );

  // Read data select, registered with the request
  always_ff @(posedge clk) begin
    if (bank_rd_valid) begin
      read_select <= bank_rd_slot[1:0];
    end
  end

  assign bank_rd_data = bank_data[read_select];

  // ===========================================================================
  // Heap insert queue
  // ===========================================================================

  logic [QUEUE_DEPTH-1:0]    queue_valid;
  logic [7*QUEUE_DEPTH-1:0]  queue_slots;
  logic [24*QUEUE_DEPTH-1:0] queue_keys;
  logic                      queue_pop;
  logic [QUEUE_DEPTH-1:0]    shifted_valid;
  logic [7*QUEUE_DEPTH-1:0]  shifted_slots;
  logic [24*QUEUE_DEPTH-1:0] shifted_keys;
  logic [QUEUE_DEPTH-1:0]    push_here;

  assign queue_pop   = queue_valid[0] && ins_ready;
  assign commit_room = !queue_valid[QUEUE_DEPTH-1];
  assign ins_valid   = queue_valid[0];
  assign ins_slot    = queue_slots[6:0];
  assign ins_key     = queue_keys[23:0];

  // Entry 0 is the head, so the heap sees flop outputs
  assign shifted_valid = queue_pop ? (queue_valid >> 1) : queue_valid;
  assign shifted_slots = queue_pop ? (queue_slots >> 7) : queue_slots;
  assign shifted_keys  = queue_pop ? (queue_keys >> 24) : queue_keys;
  assign push_here     = commit_valid ? (~shifted_valid & (shifted_valid + 1'b1)) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= shifted_valid | push_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_slots[7*i +: 7]   <= push_here[i] ? finish_slot : shifted_slots[7*i +: 7];
      queue_keys[24*i +: 24]  <= push_here[i] ? commit_key : shifted_keys[24*i +: 24];
    end
  end

endmodule
