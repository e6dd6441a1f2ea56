// One geometry of the equivalence harness: baseline and gated sequencer with one collar each, and the output compare.
module bist_equiv_geometry #(
  parameter int WORDS = 512,
  parameter int WIDTH = 16,
  parameter int BACKGROUNDS = 5,
  parameter int ADDR_WIDTH = $clog2(WORDS)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] dout_q,
  input  logic             reference_enable,
  input  logic             reference_run,
  input  logic             reference_status_clear,
  output logic             reference_finished,
  input  logic             gated_active,
  input  logic             gated_enable,
  input  logic             gated_run,
  input  logic             gated_status_clear,
  output logic             gated_finished
);

  // REFERENCE
  logic                  reference_op_men;
  logic                  reference_op_wen;
  logic                  reference_op_ren;
  logic [ADDR_WIDTH-1:0] reference_op_addr;
  logic [WIDTH-1:0]      reference_op_data;
  logic                  reference_compare_en;
  logic [ADDR_WIDTH-1:0] reference_compare_addr;
  logic [WIDTH-1:0]      reference_compare_data;
  logic                  reference_bist_en;
  logic                  reference_bist_men;
  logic                  reference_bist_wen;
  logic                  reference_bist_ren;
  logic [ADDR_WIDTH-1:0] reference_bist_addr;
  logic [WIDTH-1:0]      reference_bist_din;
  logic                  reference_fail;
  logic [ADDR_WIDTH-1:0] reference_fail_address;

  sfe_bist_march_reference #(
    .WORDS(WORDS),
    .WIDTH(WIDTH),
    .BACKGROUNDS(BACKGROUNDS)
  ) u_reference_march (
    .clk(clk),
    .rst_n(rst_n),
    .run(reference_run),
    .finished(reference_finished),
    .op_men(reference_op_men),
    .op_wen(reference_op_wen),
    .op_ren(reference_op_ren),
    .op_addr(reference_op_addr),
    .op_data(reference_op_data),
    .compare_en(reference_compare_en),
    .compare_addr(reference_compare_addr),
    .compare_data(reference_compare_data)
  );

  sfe_bist_collar_reference #(
    .WIDTH(WIDTH),
    .ADDR_WIDTH(ADDR_WIDTH)
  ) u_reference_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_enable(reference_enable),
    .status_clear(reference_status_clear),
    .op_men(reference_op_men),
    .op_wen(reference_op_wen),
    .op_ren(reference_op_ren),
    .op_addr(reference_op_addr),
    .op_data(reference_op_data),
    .compare_en(reference_compare_en),
    .compare_addr(reference_compare_addr),
    .compare_data(reference_compare_data),
    .dout_q(dout_q),
    .bist_en(reference_bist_en),
    .bist_men(reference_bist_men),
    .bist_wen(reference_bist_wen),
    .bist_ren(reference_bist_ren),
    .bist_addr(reference_bist_addr),
    .bist_din(reference_bist_din),
    .fail(reference_fail),
    .fail_address(reference_fail_address)
  );

  // GATED
  logic                  gated_op_men;
  logic                  gated_op_wen;
  logic                  gated_op_ren;
  logic [ADDR_WIDTH-1:0] gated_op_addr;
  logic [WIDTH-1:0]      gated_op_data;
  logic                  gated_compare_en;
  logic [ADDR_WIDTH-1:0] gated_compare_addr;
  logic [WIDTH-1:0]      gated_compare_data;
  logic                  gated_bist_en;
  logic                  gated_bist_men;
  logic                  gated_bist_wen;
  logic                  gated_bist_ren;
  logic [ADDR_WIDTH-1:0] gated_bist_addr;
  logic [WIDTH-1:0]      gated_bist_din;
  logic                  gated_fail;
  logic [ADDR_WIDTH-1:0] gated_fail_address;

  sfe_bist_march #(
    .WORDS(WORDS),
    .WIDTH(WIDTH),
    .BACKGROUNDS(BACKGROUNDS)
  ) u_gated_march (
    .clk(clk),
    .rst_n(rst_n),
    .gate_enable(gated_active),
    .test_enable(1'b0),
    .run(gated_run),
    .finished(gated_finished),
    .op_men(gated_op_men),
    .op_wen(gated_op_wen),
    .op_ren(gated_op_ren),
    .op_addr(gated_op_addr),
    .op_data(gated_op_data),
    .compare_en(gated_compare_en),
    .compare_addr(gated_compare_addr),
    .compare_data(gated_compare_data)
  );

  sfe_bist_collar #(
    .WIDTH(WIDTH),
    .ADDR_WIDTH(ADDR_WIDTH)
  ) u_gated_collar (
    .clk(clk),
    .rst_n(rst_n),
    .gate_enable(gated_active),
    .test_enable(1'b0),
    .bist_enable(gated_enable),
    .status_clear(gated_status_clear),
    .op_men(gated_op_men),
    .op_wen(gated_op_wen),
    .op_ren(gated_op_ren),
    .op_addr(gated_op_addr),
    .op_data(gated_op_data),
    .compare_en(gated_compare_en),
    .compare_addr(gated_compare_addr),
    .compare_data(gated_compare_data),
    .dout_q(dout_q),
    .bist_en(gated_bist_en),
    .bist_men(gated_bist_men),
    .bist_wen(gated_bist_wen),
    .bist_ren(gated_bist_ren),
    .bist_addr(gated_bist_addr),
    .bist_din(gated_bist_din),
    .fail(gated_fail),
    .fail_address(gated_fail_address)
  );

  // OUTPUT COMPARE
  // Checked at every formal step, so also in the half period after each edge
  // and while rst_n is low.
  always_comb begin
    fail_equal: assert (gated_fail == reference_fail);
    fail_address_equal: assert (gated_fail_address == reference_fail_address);
    bist_en_equal: assert (gated_bist_en == reference_bist_en);
    bist_men_equal: assert (gated_bist_men == reference_bist_men);
    bist_wen_equal: assert (gated_bist_wen == reference_bist_wen);
    bist_ren_equal: assert (gated_bist_ren == reference_bist_ren);
    finished_equal: assert (gated_finished == reference_finished);
    if (reference_bist_en) begin
      bist_addr_equal: assert (gated_bist_addr == reference_bist_addr);
      bist_din_equal: assert (gated_bist_din == reference_bist_din);
    end
  end

endmodule
