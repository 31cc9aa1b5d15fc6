// =============================================================================
// fakeram7_64x28.sv : behavioural model of the fakeram7_64x28 macro
// =============================================================================

module fakeram7_64x28 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [5:0]    addr_in,
  input  logic [27:0]   wd_in,
  output logic [27:0]   rd_out
);

  logic [27:0] mem [0:63];

  // A write replaces the word and returns its old contents. The output holds
  // while the macro is not enabled.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
