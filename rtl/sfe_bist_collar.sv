// BIST collar of one macro: registered BIST pins, read compare, fail bit and first failing address.
module sfe_bist_collar #(
  parameter int WIDTH = 16,
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  gate_enable,    // the controller's bist_active: the clock runs only in a BIST run
  input  logic                  test_enable,    // scan_en, opens the clock gate in scan shift
  input  logic                  bist_enable,
  input  logic                  status_clear,   // pulse at the start of a run
  // operation from the march sequencer
  input  logic                  op_men,
  input  logic                  op_wen,
  input  logic                  op_ren,
  input  logic [ADDR_WIDTH-1:0] op_addr,
  input  logic [WIDTH-1:0]      op_data,
  // compare from the march sequencer
  input  logic                  compare_en,
  input  logic [ADDR_WIDTH-1:0] compare_addr,
  input  logic [WIDTH-1:0]      compare_data,
  input  logic [WIDTH-1:0]      dout_q,         // DOUT register of the wrapper
  // macro BIST pins
  output logic                  bist_en,
  output logic                  bist_men,
  output logic                  bist_wen,
  output logic                  bist_ren,
  output logic [ADDR_WIDTH-1:0] bist_addr,
  output logic [WIDTH-1:0]      bist_din,
  // status
  output logic                  fail,
  output logic [ADDR_WIDTH-1:0] fail_address
);

  logic                  bist_en_q;
  logic                  bist_men_q;
  logic                  bist_wen_q;
  logic                  bist_ren_q;
  logic [ADDR_WIDTH-1:0] bist_addr_q;
  logic [WIDTH-1:0]      bist_din_q;
  logic                  mismatch;
  logic                  fail_q;
  logic [ADDR_WIDTH-1:0] fail_address_q;
  logic                  gated_clk;

  // CLOCK GATE
  // Every register of the collar is behind this gate. It is open from the
  // edge after bist_active rises (the end of ACTIVE's first cycle, with
  // status_clear high) to the edge at which bist_active falls (the one that
  // leaves CLEAR). With the gate closed the registers hold: the fail bit and
  // first failing address keep the last run's result for the TAP, and the pin
  // registers hold the idle values that the run's last edges gave them.
  sfe_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // PIN REGISTERS
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      bist_en_q <= bist_enable;
      bist_men_q <= op_men;
      bist_wen_q <= op_wen;
      bist_ren_q <= op_ren;
    end
  end

  always_ff @(posedge gated_clk) begin
    bist_addr_q <= op_addr;
    bist_din_q <= op_data;
  end

  // COMPARE
  assign mismatch = compare_en && (dout_q != compare_data);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
      fail_address_q <= '0;
    end else if (status_clear) begin
      fail_q <= 1'b0;
      fail_address_q <= '0;
    end else if (mismatch && !fail_q) begin
      fail_q <= 1'b1;
      fail_address_q <= compare_addr;
    end
  end

  // OUTPUTS
  assign bist_en = bist_en_q;
  assign bist_men = bist_men_q;
  assign bist_wen = bist_wen_q;
  assign bist_ren = bist_ren_q;
  assign bist_addr = bist_addr_q;
  assign bist_din = bist_din_q;
  assign fail = fail_q;
  assign fail_address = fail_address_q;

endmodule
