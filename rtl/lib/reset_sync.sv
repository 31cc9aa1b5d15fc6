// =============================================================================
// reset_sync.sv : reset synchronizer, clocked assertion and release
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic release1;
  logic release2;
  logic assert1;
  logic assert2;

  // Asynchronous clear, synchronous release
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release1 <= 1'b0;
      release2 <= 1'b0;
    end else begin
      release1 <= 1'b1;
      release2 <= release1;
    end
  end

  // The logic resets synchronously, so assertion is retimed by two plain
  // flops as well. An asynchronous edge would otherwise reach thousands of
  // D inputs near a clock edge and reset some registers but not others.
  always_ff @(posedge clk) begin
    assert1 <= release2;
    assert2 <= assert1;
  end

  assign rst_out_n = assert2;

endmodule
