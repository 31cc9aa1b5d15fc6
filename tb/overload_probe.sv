// =============================================================================
// overload_probe.sv : receive tready falls and release path load per case
// =============================================================================

// The probe reads signals inside the design, which the sign-off bench never
// does, so only the overload run compiles it.
module overload_probe (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        rst_rx0_n,
  input logic        rst_rx1_n,
  input logic        rx0_tready,
  input logic        rx1_tready,
  input logic [63:0] cycle,
  input logic [7:0]  heap_count,
  input logic [3:0]  queue_valid,
  input logic        hold_valid,
  input logic        heap_accept,
  input logic        heap_insert,
  input logic        heap_pop,
  input logic        hold_released
);

  import acf_tb_pkg::*;

  int    falls [2] = '{0, 0};
  string reported [2] = '{"", ""};

  function automatic void fell(input int port, input logic port_rst_n);
    string case_name = acf_bridge_tb.case_name;
    if (!judging || !rst_core_n || !port_rst_n) begin
      return;
    end
    falls[port]++;
    if (reported[port] != case_name) begin
      reported[port] = case_name;
      $display("OVERLOAD rx%0d_tready fell at core cycle %0d with %0d frames queued in case %s",
               port, cycle, heap_count, case_name);
    end
  endfunction

  always @(negedge rx0_tready) fell(0, rst_rx0_n);
  always @(negedge rx1_tready) fell(1, rst_rx1_n);

  // Load per case
  string counted_case = "";
  int    waiting_most = 0;
  int    inserts      = 0;
  int    replaces     = 0;
  int    removals     = 0;
  int    bypasses     = 0;

  function automatic void report();
    if (inserts + replaces + removals + bypasses != 0) begin
      $display("OVERLOAD load in case %s: %0d inserts, %0d replaces, %0d removals alone, %0d released from the holding register, at most %0d frames waiting",
               counted_case, inserts, replaces, removals, bypasses, waiting_most);
    end
  endfunction

  always @(posedge clk_core) if (judging && rst_core_n) begin
    int waiting;
    if (acf_bridge_tb.case_name != counted_case) begin
      report();
      counted_case = acf_bridge_tb.case_name;
      waiting_most = 0;
      inserts      = 0;
      replaces     = 0;
      removals     = 0;
      bypasses     = 0;
    end
    waiting = $countones(queue_valid) + int'(hold_valid);
    if (waiting > waiting_most) begin
      waiting_most = waiting;
    end
    if (heap_accept && heap_insert && heap_pop) begin
      replaces++;
    end else if (heap_accept && heap_insert) begin
      inserts++;
    end else if (heap_accept && heap_pop) begin
      removals++;
    end
    if (hold_released) begin
      bypasses++;
    end
  end

  final begin
    report();
    $display("OVERLOAD tready falls out of reset: rx0 %0d, rx1 %0d", falls[0], falls[1]);
  end

endmodule

bind acf_bridge_tb overload_probe u_overload_probe (
  .clk_core      (clk_core),
  .rst_core_n    (rst_core_n),
  .rst_rx0_n     (rst_rx0_n),
  .rst_rx1_n     (rst_rx1_n),
  .rx0_tready    (rx0_tready),
  .rx1_tready    (rx1_tready),
  .cycle         (cycle),
  .heap_count    (dut.heap_count),
  .queue_valid   (dut.u_rx.u_rx_frame_writer.queue_valid),
  .hold_valid    (dut.u_release.u_release_engine.hold_valid),
  .heap_accept   (dut.u_release.u_heap_ctrl.accept),
  .heap_insert   (dut.u_release.u_heap_ctrl.insert),
  .heap_pop      (dut.u_release.u_heap_ctrl.pop),
  .hold_released (dut.u_release.u_release_engine.release_start && dut.u_release.u_release_engine.hold_first)
);
