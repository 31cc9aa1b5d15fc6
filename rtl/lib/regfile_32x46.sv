// =============================================================================
// regfile_32x46.sv : 32x46 register file wrapper, one read and one write port
// =============================================================================

module regfile_32x46 (
  input  logic        clk,
  input  logic        read,
  input  logic [4:0]  read_addr,
  output logic [45:0] read_data,
  input  logic        write,
  input  logic [4:0]  write_addr,
  input  logic [45:0] write_data,
  input  logic [45:0] write_mask
);

  fakeregfile_32x46 u_macro (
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
