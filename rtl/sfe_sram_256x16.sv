// Spectrum buffer macro with its DOUT register.
module sfe_sram_256x16 (
  input  logic        clk,
  input  logic        fn_men,
  input  logic        fn_wen,
  input  logic        fn_ren,
  input  logic [7:0]  fn_addr,
  input  logic [15:0] fn_din,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [15:0] bist_din,
  output logic [15:0] dout_q
);

  logic [15:0] macro_dout;

  // MACRO
  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(fn_men),
    .A_WEN(fn_wen),
    .A_REN(fn_ren),
    .A_ADDR(fn_addr),
    .A_DIN(fn_din),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({16{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM({16{1'b1}})
  );

  // DOUT REGISTER
  // Placed at the macro pins with no logic ahead, because clock to DOUT leaves about 1 ns of the period.
  always_ff @(posedge clk) begin
    dout_q <= macro_dout;
  end

endmodule
