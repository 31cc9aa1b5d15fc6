// =============================================================================
// fakeregfile_32x46.sv : behavioural model of the fakeregfile_32x46 register file
// =============================================================================

module fakeregfile_32x46 (
  input  logic          rclk,
  input  logic          wclk,
  input  logic          ren_in,
  input  logic [4:0]    raddr_in,
  output logic [45:0]   rdata_out,
  input  logic          wen_in,
  input  logic [4:0]    waddr_in,
  input  logic [45:0]   wdata_in,
  input  logic [45:0]   wmask_in
);

  logic [45:0] mem [0:31];

  // A read of the address written on the same edge returns the old word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
