// Multiply-accumulate lane with its reference bank address and one hop of the lane chain.
module sfe_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        bist_active,
  // common issue from the sequencer
  input  logic        issue_valid,
  input  logic        issue_correlate,
  input  logic        issue_parity,
  input  logic        issue_clear,
  input  logic [3:0]  issue_index,
  input  logic [8:0]  issue_address,
  // reconstruction issue, one lane later than the lane above
  input  logic        recon_valid_in,
  input  logic [8:0]  recon_address_in,
  output logic        recon_valid_out,
  output logic [8:0]  recon_address_out,
  // reference bank writes
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  // reference bank pins
  output logic        ref_men,
  output logic        ref_wen,
  output logic        ref_ren,
  output logic [8:0]  ref_addr,
  input  logic [15:0] ref_dout,
  // operands
  input  logic [15:0] gram_entry,
  input  logic [15:0] spectrum_bin,
  input  logic [15:0] broadcast_x,
  // lane chain
  input  logic        chain_load,
  input  logic        chain_select,
  input  logic        chain_shift,
  input  logic [39:0] chain_in,
  output logic [39:0] chain_out,
  output logic        chain_sum_valid
);

  localparam logic [2:0] LANE_CODE = 3'(LANE);

  // STAGE 0: OPERATION AND BANK PINS
  // The operation register sits with the bank address, so in reconstruction the next lane down
  // starts the same bank word one cycle later.
  logic       op_valid_q;
  logic       op_recon_q;
  logic       op_correlate_q;
  logic       op_parity_q;
  logic       op_clear_q;
  logic [3:0] op_index_q;
  logic       ref_men_q;
  logic       ref_wen_q;
  logic       ref_ren_q;
  logic [8:0] ref_addr_q;
  logic       take_recon;
  logic       op_valid_d;
  logic       read_d;
  logic [8:0] read_address_d;

  assign take_recon = recon_valid_in && !issue_valid;
  assign op_valid_d = issue_valid || recon_valid_in;
  assign read_d = (issue_valid && issue_correlate) || take_recon;
  assign read_address_d = issue_valid ? issue_address : recon_address_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
      op_recon_q <= 1'b0;
      op_correlate_q <= 1'b0;
      op_parity_q <= 1'b0;
      op_clear_q <= 1'b0;
      op_index_q <= '0;
    end else begin
      op_valid_q <= op_valid_d;
      op_recon_q <= take_recon;
      op_correlate_q <= issue_valid && issue_correlate;
      op_parity_q <= issue_valid ? issue_parity : recon_address_in[8];
      op_clear_q <= issue_valid ? issue_clear : !recon_address_in[8];
      op_index_q <= issue_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_men_q <= 1'b0;
      ref_wen_q <= 1'b0;
      ref_ren_q <= 1'b0;
      ref_addr_q <= '0;
    end else begin
      ref_men_q <= (write_enable || read_d) && !bist_active;
      ref_wen_q <= write_enable && !bist_active;
      ref_ren_q <= read_d && !write_enable && !bist_active;
      ref_addr_q <= write_enable ? write_address : read_address_d;
    end
  end

  assign ref_men = ref_men_q;
  assign ref_wen = ref_wen_q;
  assign ref_ren = ref_ren_q;
  assign ref_addr = ref_addr_q;
  assign recon_valid_out = op_valid_q && op_recon_q;
  assign recon_address_out = ref_addr_q;

  // STAGES 1 AND 2: CONTROL WHILE THE BANK READS
  logic       stage1_valid_q;
  logic       stage1_recon_q;
  logic       stage1_correlate_q;
  logic       stage1_parity_q;
  logic       stage1_clear_q;
  logic [3:0] stage1_index_q;
  logic       stage2_valid_q;
  logic       stage2_recon_q;
  logic       stage2_correlate_q;
  logic       stage2_parity_q;
  logic       stage2_clear_q;
  logic [3:0] stage2_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage1_recon_q <= 1'b0;
      stage1_correlate_q <= 1'b0;
      stage1_parity_q <= 1'b0;
      stage1_clear_q <= 1'b0;
      stage1_index_q <= '0;
      stage2_valid_q <= 1'b0;
      stage2_recon_q <= 1'b0;
      stage2_correlate_q <= 1'b0;
      stage2_parity_q <= 1'b0;
      stage2_clear_q <= 1'b0;
      stage2_index_q <= '0;
    end else begin
      stage1_valid_q <= op_valid_q;
      stage1_recon_q <= op_recon_q;
      stage1_correlate_q <= op_correlate_q;
      stage1_parity_q <= op_parity_q;
      stage1_clear_q <= op_clear_q;
      stage1_index_q <= op_index_q;
      stage2_valid_q <= stage1_valid_q;
      stage2_recon_q <= stage1_recon_q;
      stage2_correlate_q <= stage1_correlate_q;
      stage2_parity_q <= stage1_parity_q;
      stage2_clear_q <= stage1_clear_q;
      stage2_index_q <= stage1_index_q;
    end
  end

  // COEFFICIENT COPIES FOR RECONSTRUCTION
  // Every iteration captures the broadcast x(LANE) and x(LANE+8), so after the last issued
  // iteration the lane holds the coefficients that the fit reports.
  logic [15:0] coefficient_low_q;
  logic [15:0] coefficient_high_q;
  logic        capture;
  logic        capture_low;
  logic        capture_high;
  logic        coefficient_low_clock;
  logic        coefficient_high_clock;

  assign capture = stage2_valid_q && !stage2_recon_q && !stage2_correlate_q && !stage2_parity_q
                   && (stage2_index_q[2:0] == LANE_CODE);
  assign capture_low = capture && !stage2_index_q[3];
  assign capture_high = capture && stage2_index_q[3];

  sfe_clock_gate u_coefficient_low_gate (
    .clk         (clk),
    .enable      (capture_low),
    .test_enable (test_enable),
    .gated_clk   (coefficient_low_clock)
  );

  sfe_clock_gate u_coefficient_high_gate (
    .clk         (clk),
    .enable      (capture_high),
    .test_enable (test_enable),
    .gated_clk   (coefficient_high_clock)
  );

  always_ff @(posedge coefficient_low_clock or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_low_q <= '0;
    end else begin
      coefficient_low_q <= broadcast_x;
    end
  end

  always_ff @(posedge coefficient_high_clock or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_high_q <= '0;
    end else begin
      coefficient_high_q <= broadcast_x;
    end
  end

  // STAGE 2: OPERAND REGISTERS
  logic [15:0] operand_a_q;
  logic [15:0] operand_b_q;
  logic [15:0] operand_a_d;
  logic [15:0] operand_b_d;
  logic [15:0] coefficient;
  logic        operand_clock;

  assign coefficient = stage2_parity_q ? coefficient_high_q : coefficient_low_q;
  assign operand_a_d = (stage2_correlate_q || stage2_recon_q) ? ref_dout : gram_entry;
  assign operand_b_d = stage2_correlate_q ? spectrum_bin : stage2_recon_q ? coefficient : broadcast_x;

  sfe_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (stage2_valid_q),
    .test_enable (test_enable),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock or negedge rst_n) begin
    if (!rst_n) begin
      operand_a_q <= '0;
      operand_b_q <= '0;
    end else begin
      operand_a_q <= operand_a_d;
      operand_b_q <= operand_b_d;
    end
  end

  // STAGES 3 TO 6: CONTROL FOR THE MULTIPLY, ACCUMULATE AND CHAIN
  logic stage3_valid_q;
  logic stage3_select_q;
  logic stage3_clear_q;
  logic stage3_sum_q;
  logic stage4_valid_q;
  logic stage4_select_q;
  logic stage4_clear_q;
  logic stage4_sum_q;
  logic stage5_valid_q;
  logic stage5_select_q;
  logic stage5_keep0_q;
  logic stage5_keep1_q;
  logic stage5_sum_q;
  logic stage6_valid_q;
  logic stage6_sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid_q <= 1'b0;
      stage3_select_q <= 1'b0;
      stage3_clear_q <= 1'b0;
      stage3_sum_q <= 1'b0;
      stage4_valid_q <= 1'b0;
      stage4_select_q <= 1'b0;
      stage4_clear_q <= 1'b0;
      stage4_sum_q <= 1'b0;
      stage5_valid_q <= 1'b0;
      stage5_select_q <= 1'b0;
      stage5_keep0_q <= 1'b0;
      stage5_keep1_q <= 1'b0;
      stage5_sum_q <= 1'b0;
      stage6_valid_q <= 1'b0;
      stage6_sum_q <= 1'b0;
    end else begin
      stage3_valid_q <= stage2_valid_q;
      stage3_select_q <= stage2_parity_q && !stage2_recon_q;
      stage3_clear_q <= stage2_clear_q;
      stage3_sum_q <= stage2_parity_q && stage2_recon_q;
      stage4_valid_q <= stage3_valid_q;
      stage4_select_q <= stage3_select_q;
      stage4_clear_q <= stage3_clear_q;
      stage4_sum_q <= stage3_sum_q;
      stage5_valid_q <= stage4_valid_q;
      stage5_select_q <= stage4_select_q;
      stage5_keep0_q <= !stage4_clear_q && !stage4_select_q;
      stage5_keep1_q <= !stage4_clear_q && stage4_select_q;
      stage5_sum_q <= stage4_sum_q;
      stage6_valid_q <= stage5_valid_q;
      stage6_sum_q <= stage5_sum_q;
    end
  end

  // STAGES 3 AND 4: MULTIPLY
  // Four 8x8 byte products, then their sum.
  logic [15:0] product_ll_q;
  logic [15:0] product_lh_q;
  logic [15:0] product_hl_q;
  logic [15:0] product_hh_q;
  logic [31:0] product_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ll_q <= '0;
      product_lh_q <= '0;
      product_hl_q <= '0;
      product_hh_q <= '0;
      product_q <= '0;
    end else begin
      product_ll_q <= operand_a_q[7:0] * operand_b_q[7:0];
      product_lh_q <= operand_a_q[7:0] * operand_b_q[15:8];
      product_hl_q <= operand_a_q[15:8] * operand_b_q[7:0];
      product_hh_q <= operand_a_q[15:8] * operand_b_q[15:8];
      product_q <= 32'(product_ll_q) + {7'd0, 17'(product_lh_q) + 17'(product_hl_q), 8'd0} + {product_hh_q, 16'd0};
    end
  end

  // STAGE 5: ACCUMULATE
  logic [39:0] accumulator0_q;
  logic [39:0] accumulator1_q;
  logic [39:0] accumulator_sum;
  logic [39:0] accumulator_old;
  logic        accumulator0_enable;
  logic        accumulator1_enable;
  logic        accumulator0_clock;
  logic        accumulator1_clock;

  assign accumulator_old = ({40{stage5_keep0_q}} & accumulator0_q) | ({40{stage5_keep1_q}} & accumulator1_q);
  assign accumulator_sum = accumulator_old + 40'(product_q);
  assign accumulator0_enable = stage5_valid_q && !stage5_select_q;
  assign accumulator1_enable = stage5_valid_q && stage5_select_q;

  sfe_clock_gate u_accumulator0_gate (
    .clk         (clk),
    .enable      (accumulator0_enable),
    .test_enable (test_enable),
    .gated_clk   (accumulator0_clock)
  );

  sfe_clock_gate u_accumulator1_gate (
    .clk         (clk),
    .enable      (accumulator1_enable),
    .test_enable (test_enable),
    .gated_clk   (accumulator1_clock)
  );

  always_ff @(posedge accumulator0_clock or negedge rst_n) begin
    if (!rst_n) begin
      accumulator0_q <= '0;
    end else begin
      accumulator0_q <= accumulator_sum;
    end
  end

  always_ff @(posedge accumulator1_clock or negedge rst_n) begin
    if (!rst_n) begin
      accumulator1_q <= '0;
    end else begin
      accumulator1_q <= accumulator_sum;
    end
  end

  // STAGE 6: CHAIN HOP
  // Loads and shifts bypass the adder, which only the reconstruction uses: lane partials and
  // their running sum stay below 2^36.
  logic        chain_load_q;
  logic        chain_select_q;
  logic        chain_shift_q;
  logic [39:0] chain_q;
  logic        chain_sum_valid_q;
  logic        recon_sum;
  logic [35:0] chain_sum;
  logic [39:0] chain_d;
  logic        chain_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_load_q <= 1'b0;
      chain_select_q <= 1'b0;
      chain_shift_q <= 1'b0;
    end else begin
      chain_load_q <= chain_load;
      chain_select_q <= chain_select;
      chain_shift_q <= chain_shift;
    end
  end

  assign recon_sum = stage6_valid_q && stage6_sum_q;
  assign chain_sum = accumulator0_q[35:0] + chain_in[35:0];

  always_comb begin
    if (recon_sum) begin
      chain_d = 40'(chain_sum);
    end else if (chain_load_q) begin
      chain_d = chain_select_q ? accumulator1_q : accumulator0_q;
    end else begin
      chain_d = chain_in;
    end
  end

  sfe_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (recon_sum || chain_load_q || chain_shift_q),
    .test_enable (test_enable),
    .gated_clk   (chain_clock)
  );

  always_ff @(posedge chain_clock or negedge rst_n) begin
    if (!rst_n) begin
      chain_q <= '0;
    end else begin
      chain_q <= chain_d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_sum_valid_q <= 1'b0;
    end else begin
      chain_sum_valid_q <= recon_sum;
    end
  end

  assign chain_out = chain_q;
  assign chain_sum_valid = chain_sum_valid_q;

  // CHECKS
  read_write_apart: assert property (@(posedge clk) !(write_enable && op_valid_d));

endmodule
