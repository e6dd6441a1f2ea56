// Formal model of the latch-based clock gate (sg13g2_slgcp_1) for the equivalence proof.
module sfe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latch;

  // As in the kit's model, the latch is transparent while CLK is low, so the
  // enable that opens an edge is the value settled before that edge.
  always_latch begin
    if (!clk) begin
      enable_latch = enable || test_enable;
    end
  end

  assign gated_clk = clk && enable_latch;

endmodule
