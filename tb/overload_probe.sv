// =============================================================================
// overload_probe.sv : receive tready falls against the heap fill
// =============================================================================

// The probe reads the heap count inside the design, which the sign-off bench
// never does, so only the overload run compiles it.
module overload_probe (
  input logic        rst_core_n,
  input logic        rst_rx0_n,
  input logic        rst_rx1_n,
  input logic        rx0_tready,
  input logic        rx1_tready,
  input logic [63:0] cycle,
  input logic [7:0]  heap_count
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

  final begin
    $display("OVERLOAD tready falls out of reset: rx0 %0d, rx1 %0d", falls[0], falls[1]);
  end

endmodule

bind acf_bridge_tb overload_probe u_overload_probe (
  .rst_core_n (rst_core_n),
  .rst_rx0_n  (rst_rx0_n),
  .rst_rx1_n  (rst_rx1_n),
  .rx0_tready (rx0_tready),
  .rx1_tready (rx1_tready),
  .cycle      (cycle),
  .heap_count (dut.heap_count)
);
