// =============================================================================
// regfile_64x64.sv : 64x64 register file wrapper, one read and one write port
// =============================================================================

module regfile_64x64 (
  input  logic        clk,
  input  logic        read,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
