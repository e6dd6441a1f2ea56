// Update unit: b', x, steps and parameters, the gradient step with clamp, and the stop test.
module sfe_update (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  // parameter writes
  input  logic         param_wr_en,
  input  logic [3:0]   param_wr_index,
  input  logic [31:0]  param_wr_data,
  // pixel
  input  logic         pixel_start,
  // chain entry, one component a cycle
  input  logic [39:0]  chain_data,
  input  logic         entry_valid,
  input  logic         entry_load,
  input  logic [3:0]   entry_index,
  // broadcast of x to the lanes
  input  logic [3:0]   broadcast_index,
  output logic [15:0]  broadcast_x,
  // results
  output logic [255:0] coefficients,
  output logic         stop_valid,
  output logic         stop,
  output logic         converged,
  output logic [7:0]   iterations,
  output logic [4:0]   m_shift
);

  // PARAMETERS
  logic [255:0] steps;
  logic [7:0]  cap_q;
  logic [15:0] threshold_q;
  logic        fixed_stop_q;      // release 1.3: stop at a fixed point
  logic [5:0]  b_shift_q;
  logic [4:0]  step_shift_q;
  logic [4:0]  m_shift_q;
  logic [7:0]  step_clock;
  logic        limit_clock;
  logic        shift_clock;

  for (genvar m = 0; m < 8; m++) begin : g_step
    logic [31:0] pair_q;

    sfe_clock_gate u_step_gate (
      .clk         (clk),
      .enable      (param_wr_en && param_wr_index == 4'(m)),
      .test_enable (test_enable),
      .gated_clk   (step_clock[m])
    );

    always_ff @(posedge step_clock[m] or negedge rst_n) begin
      if (!rst_n) begin
        pair_q <= '0;
      end else begin
        pair_q <= param_wr_data;
      end
    end

    assign steps[32*m +: 32] = pair_q;
  end

  sfe_clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (param_wr_en && param_wr_index == 4'd8),
    .test_enable (test_enable),
    .gated_clk   (limit_clock)
  );

  always_ff @(posedge limit_clock or negedge rst_n) begin
    if (!rst_n) begin
      cap_q <= '0;
      threshold_q <= '0;
      fixed_stop_q <= 1'b0;
    end else begin
      cap_q <= param_wr_data[7:0];
      threshold_q <= param_wr_data[31:16];
      fixed_stop_q <= param_wr_data[8];
    end
  end

  sfe_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (param_wr_en && param_wr_index == 4'd9),
    .test_enable (test_enable),
    .gated_clk   (shift_clock)
  );

  always_ff @(posedge shift_clock or negedge rst_n) begin
    if (!rst_n) begin
      b_shift_q <= '0;
      step_shift_q <= '0;
      m_shift_q <= '0;
    end else begin
      b_shift_q <= param_wr_data[5:0];
      step_shift_q <= param_wr_data[12:8];
      m_shift_q <= param_wr_data[20:16];
    end
  end

  assign m_shift = m_shift_q;

  // B' STORE
  // A rotating register: b' enters at the tail in component order, and every gradient step
  // takes the head and returns it to the tail, so the head always holds the next component.
  logic [39:0] target_q [16];
  logic [39:0] target_in;
  logic        target_clock;

  assign target_in = entry_load ? (chain_data >> b_shift_q) : target_q[0];

  sfe_clock_gate u_target_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (test_enable),
    .gated_clk   (target_clock)
  );

  always_ff @(posedge target_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        target_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 15; k++) begin
        target_q[k] <= target_q[k+1];
      end
      target_q[15] <= target_in;
    end
  end

  // STAGE 7: DIFFERENCE
  logic signed [40:0] difference_q;
  logic               stage8_valid_q;
  logic [3:0]         stage8_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_q <= '0;
      stage8_valid_q <= 1'b0;
      stage8_index_q <= '0;
    end else begin
      difference_q <= $signed({1'b0, chain_data}) - $signed({1'b0, target_q[0]});
      stage8_valid_q <= entry_valid && !entry_load;
      stage8_index_q <= entry_index;
    end
  end

  // STAGE 8: SATURATION AND STEP SELECT
  logic signed [23:0] error;
  logic signed [23:0] error_q;
  logic [15:0]        step_value_q;
  logic               stage9_valid_q;
  logic [3:0]         stage9_index_q;

  always_comb begin
    if (difference_q > 41'sd8388607) begin
      error = 24'sh7FFFFF;
    end else if (difference_q < -41'sd8388608) begin
      error = -24'sh800000;
    end else begin
      error = difference_q[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= '0;
      step_value_q <= '0;
      stage9_valid_q <= 1'b0;
      stage9_index_q <= '0;
    end else begin
      error_q <= error;
      step_value_q <= steps[16*stage8_index_q +: 16];
      stage9_valid_q <= stage8_valid_q;
      stage9_index_q <= stage8_index_q;
    end
  end

  // STAGE 9: STEP PARTIAL PRODUCTS
  // The error is split into two unsigned low bytes and a signed high byte.
  logic [23:0]        step_low_q;
  logic [23:0]        step_mid_q;
  logic signed [24:0] step_high_q;
  logic               stage10_valid_q;
  logic [3:0]         stage10_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_low_q <= '0;
      step_mid_q <= '0;
      step_high_q <= '0;
      stage10_valid_q <= 1'b0;
      stage10_index_q <= '0;
    end else begin
      step_low_q <= step_value_q * error_q[7:0];
      step_mid_q <= step_value_q * error_q[15:8];
      step_high_q <= $signed({1'b0, step_value_q}) * $signed(error_q[23:16]);
      stage10_valid_q <= stage9_valid_q;
      stage10_index_q <= stage9_index_q;
    end
  end

  // STAGE 10: STEP PRODUCT
  logic signed [39:0] product;
  logic signed [39:0] product_q;
  logic [15:0]        old_x_q;
  logic               stage11_valid_q;
  logic [3:0]         stage11_index_q;
  logic [255:0]       x_all;

  assign product = ($signed({{15{step_high_q[24]}}, step_high_q}) <<< 16) + $signed({16'd0, step_mid_q} <<< 8)
                   + $signed({16'd0, step_low_q});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
      old_x_q <= '0;
      stage11_valid_q <= 1'b0;
      stage11_index_q <= '0;
    end else begin
      product_q <= product;
      old_x_q <= x_all[16*stage10_index_q +: 16];
      stage11_valid_q <= stage10_valid_q;
      stage11_index_q <= stage10_index_q;
    end
  end

  // STAGE 11: ROUND, CLAMP AND WRITE X
  // The rounded step is floor(p / 2^step_shift) plus bit step_shift - 1 of p. Since x is
  // 16 bits, only a 17-bit difference is formed, and the upper bits of the step decide the
  // clamp on their own.
  logic signed [39:0] quotient;
  logic               round_bit;
  logic signed [16:0] low_difference;
  logic               upper_zero;
  logic               upper_ones;
  logic [15:0]        new_x;
  logic [15:0]        x_clock;
  logic [15:0]        new_x_q;
  logic [15:0]        previous_x_q;
  logic               stage12_valid_q;
  logic               stage12_first_q;
  logic               stage12_last_q;

  assign quotient = product_q >>> step_shift_q;
  assign round_bit = (step_shift_q != 5'd0) && product_q[6'(step_shift_q - 5'd1)];
  assign low_difference = $signed({1'b0, old_x_q}) - $signed({1'b0, quotient[15:0]}) - $signed({16'd0, round_bit});
  assign upper_zero = quotient[39:16] == 24'd0;
  assign upper_ones = &quotient[39:16];

  always_comb begin
    if (upper_zero) begin
      new_x = low_difference[16] ? 16'd0 : low_difference[15:0];
    end else if (upper_ones) begin
      new_x = low_difference[16] ? low_difference[15:0] : 16'hFFFF;
    end else begin
      new_x = quotient[39] ? 16'hFFFF : 16'd0;
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_x
    logic [15:0] value_q;

    sfe_clock_gate u_x_gate (
      .clk         (clk),
      .enable      (pixel_start || (stage11_valid_q && stage11_index_q == 4'(k))),
      .test_enable (test_enable),
      .gated_clk   (x_clock[k])
    );

    always_ff @(posedge x_clock[k] or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= pixel_start ? 16'd0 : new_x;
      end
    end

    assign x_all[16*k +: 16] = value_q;
  end

  assign coefficients = x_all;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_x_q <= '0;
      previous_x_q <= '0;
      stage12_valid_q <= 1'b0;
      stage12_first_q <= 1'b0;
      stage12_last_q <= 1'b0;
    end else begin
      new_x_q <= new_x;
      previous_x_q <= old_x_q;
      stage12_valid_q <= stage11_valid_q;
      stage12_first_q <= stage11_index_q == 4'd0;
      stage12_last_q <= stage11_index_q == 4'd15;
    end
  end

  // STAGE 12: LARGEST CHANGE
  logic [15:0] change;
  logic [15:0] largest_q;
  logic        test_q;

  assign change = (new_x_q > previous_x_q) ? (new_x_q - previous_x_q) : (previous_x_q - new_x_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      largest_q <= '0;
      test_q <= 1'b0;
    end else begin
      if (stage12_valid_q && (stage12_first_q || change > largest_q)) begin
        largest_q <= change;
      end
      test_q <= stage12_valid_q && stage12_last_q;
    end
  end

  // STOP TEST
  // A cap of 0 counts as 1.
  logic [7:0] count_q;
  logic [7:0] count_next;
  logic [7:0] cap_effective;
  logic       below;
  logic       stop_valid_q;
  logic       stop_q;
  logic       converged_q;

  assign count_next = count_q + 8'd1;
  assign cap_effective = (cap_q == 8'd0) ? 8'd1 : cap_q;
  assign below = largest_q < threshold_q || (fixed_stop_q && largest_q == 16'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      stop_valid_q <= 1'b0;
      stop_q <= 1'b0;
      converged_q <= 1'b0;
    end else if (pixel_start) begin
      count_q <= '0;
      stop_valid_q <= 1'b0;
      stop_q <= 1'b0;
      converged_q <= 1'b0;
    end else begin
      stop_valid_q <= test_q;
      if (test_q) begin
        count_q <= count_next;
        stop_q <= below || count_next == cap_effective;
        converged_q <= below;
      end
    end
  end

  assign stop_valid = stop_valid_q;
  assign stop = stop_q;
  assign converged = converged_q;
  assign iterations = count_q;

  // BROADCAST REGISTER
  logic [15:0] broadcast_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_q <= '0;
    end else begin
      broadcast_q <= x_all[16*broadcast_index +: 16];
    end
  end

  assign broadcast_x = broadcast_q;

endmodule
