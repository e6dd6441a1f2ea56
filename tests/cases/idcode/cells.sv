// Functional models of the two kit cells that the RTL instantiates, for the
// IDCODE cases' bench build (tests/cases/idcode/run.sh), written from the
// cells' Liberty functions: a 2:1 multiplexer and a clock gate with its
// enable latched while CLK is low.
module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
