// Macro access and result packet probes for the power window derivation.
`timescale 1ns/1ps

// CELL MODELS
module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);
  assign X = S ? A1 : A0;
endmodule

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

// MACRO PROBE
// Prints the macro's enables as the macro samples them, at each rising
// clock edge where one of them differs from the edge before.
module sfe_power_probe (
  input logic clk,
  input logic fn_men,
  input logic fn_wen,
  input logic bist_en,
  input logic bist_men
);
  logic [3:0] previous = 4'b0000;

  always @(posedge clk) begin
    if ({fn_men, fn_wen, bist_en, bist_men} !== previous)
      $display("PROBE macro %m %0.3f %b%b%b%b", $realtime, fn_men, fn_wen, bist_en, bist_men);
    previous <= {fn_men, fn_wen, bist_en, bist_men};
  end
endmodule

// RESULT PROBE
module sfe_result_probe (
  input logic clk,
  input logic tvalid,
  input logic tready,
  input logic tlast
);
  logic first = 1'b1;

  always @(posedge clk) begin
    if (tvalid === 1'b1 && tready === 1'b1) begin
      if (first) $display("PROBE result %0.3f", $realtime);
      first <= tlast;
    end
  end
endmodule

bind sfe_sram_512x16 sfe_power_probe u_power_probe (.clk, .fn_men, .fn_wen, .bist_en, .bist_men);
bind sfe_sram_64x64 sfe_power_probe u_power_probe (.clk, .fn_men, .fn_wen, .bist_en, .bist_men);
bind sfe_sram_256x16 sfe_power_probe u_power_probe (.clk, .fn_men, .fn_wen, .bist_en, .bist_men);
bind regent_sfe sfe_result_probe u_result_probe (.clk(core_clk), .tvalid(res_tvalid), .tready(res_tready),
                                                 .tlast(res_tlast));
