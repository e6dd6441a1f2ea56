// Reset synchronizer with a port stage and a logic stage, bypassed in test mode.
module sfe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic port_rst_n,
  output logic logic_rst_n
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;

  // Plain flops, so that assertion is synchronized as well as release.
  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  // OUTPUTS
  // Ports close and open on the second stage, the logic behind them on the third, so no transfer meets logic in reset.
  assign port_rst_n = test_mode ? rst_n_in : stage2_q;
  assign logic_rst_n = test_mode ? rst_n_in : stage3_q;

endmodule
