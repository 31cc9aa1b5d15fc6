// =============================================================================
// gptp_source.sv : gPTP time-sync unit model
// =============================================================================

module gptp_source (
  input  logic        clk,
  output logic [63:0] gptp_time,
  output logic [63:0] cycle
);

  logic [63:0] rate = 64'd1;
  logic [63:0] set_value = '0;
  logic [63:0] jump_value = '0;
  bit          set_pending = 0;
  bit          jump_pending = 0;

  initial begin
    gptp_time = '0;
    cycle = '0;
  end

  function automatic void set_rate(input int value);
    rate = 64'(value);
  endfunction

  // Loaded at the next falling edge, so the move falls between two samples
  function automatic void set_time(input logic [63:0] value);
    set_value = value;
    set_pending = 1;
  endfunction

  function automatic void jump(input longint delta);
    jump_value = 64'(delta);
    jump_pending = 1;
  endfunction

  // Time moves on the falling edge, so the rising edge samples a settled value
  always @(negedge clk) begin
    cycle = cycle + 64'd1;
    if (set_pending) begin
      gptp_time = set_value;
      set_pending = 0;
    end else if (jump_pending) begin
      gptp_time = gptp_time + jump_value;
      jump_pending = 0;
    end else begin
      gptp_time = gptp_time + rate;
    end
  end

endmodule
