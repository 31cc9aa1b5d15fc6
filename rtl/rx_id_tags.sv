// =============================================================================
// rx_id_tags.sv : receive stream hash tags and one-cycle compare
// =============================================================================

module rx_id_tags (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  // Compare
  input  logic                   compare,
  input  logic [11:0]            compare_tag,
  output logic [63:0]            candidates,

  // Table update
  input  logic                   set_enable,
  input  logic                   clear_enable,
  input  logic [5:0]             update_index,
  input  logic [11:0]            update_tag,
  output logic [63:0]            enables
);

  import acf_pkg::*;

  logic [TAG_BITS-1:0] tags [RX_STREAMS];
  logic [63:0]         hits;

  // Tags, one clock gate per entry
  for (genvar i = 0; i < RX_STREAMS; i++) begin : g_tag
    logic tag_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (set_enable && (update_index == 6'(i))),
      .test_enable (test_enable),
      .gated_clk   (tag_clk)
    );

    logic [TAG_BITS-1:0] tag_word;

    always_ff @(posedge tag_clk) begin
      tag_word <= update_tag;
    end

    assign tags[i] = tag_word;
  end

  // Enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enables <= '0;
    end else if (set_enable) begin
      enables[update_index] <= 1'b1;
    end else if (clear_enable) begin
      enables[update_index] <= 1'b0;
    end
  end

  // Compare all entries
  always_comb begin
    for (int i = 0; i < RX_STREAMS; i++) begin
      hits[i] = enables[i] && (tags[i] == compare_tag);
    end
  end

  always_ff @(posedge clk) begin
    if (compare) begin
      candidates <= hits;
    end
  end

endmodule
