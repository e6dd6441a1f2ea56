// Clock gate and latch models for the netlist BIST simulation, which Yosys does not derive from the Liberty.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE || SCE;
  end

  assign GCLK = CLK && enable;

endmodule

module sg13g2_dllrq_1 (
  input  logic D,
  input  logic GATE_N,
  input  logic RESET_B,
  output logic Q
);

  always_latch begin
    if (!RESET_B) Q = 1'b0;
    else if (!GATE_N) Q = D;
  end

endmodule
