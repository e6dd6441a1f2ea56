// Reconstruction: residual of each bin against the model spectrum and the sum of squared residuals.
module sfe_recon (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        pixel_start,
  input  logic        sum_valid,
  input  logic [35:0] sum_data,
  input  logic [15:0] spectrum_bin,
  input  logic [4:0]  m_shift,
  output logic [39:0] ssr,
  output logic        residual_saturated
);

  // R1: MODEL SHIFT
  logic [35:0] model_q;
  logic        r2_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_q <= '0;
      r2_valid_q <= 1'b0;
    end else begin
      model_q <= sum_data >> m_shift;
      r2_valid_q <= sum_valid;
    end
  end

  // R2: RESIDUAL MAGNITUDE
  // r = y - m is at most 65535, so it saturates on the negative side only.
  logic [36:0] excess;
  logic        negative;
  logic        saturate;
  logic [15:0] magnitude;
  logic [15:0] magnitude_q;
  logic        r3_valid_q;
  logic        saturated_q;

  assign negative = model_q > 36'(spectrum_bin);
  assign excess = {1'b0, model_q} - 37'(spectrum_bin);
  assign saturate = negative && excess > 37'd65535;
  assign magnitude = saturate ? 16'hFFFF : negative ? excess[15:0] : (spectrum_bin - model_q[15:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_q <= '0;
      r3_valid_q <= 1'b0;
      saturated_q <= 1'b0;
    end else begin
      magnitude_q <= magnitude;
      r3_valid_q <= r2_valid_q;
      if (pixel_start) begin
        saturated_q <= 1'b0;
      end else if (r2_valid_q && saturate) begin
        saturated_q <= 1'b1;
      end
    end
  end

  assign residual_saturated = saturated_q;

  // R3 AND R4: SQUARE
  logic [23:0] square_low_q;
  logic [23:0] square_high_q;
  logic [31:0] square_q;
  logic        r4_valid_q;
  logic        r5_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_low_q <= '0;
      square_high_q <= '0;
      square_q <= '0;
      r4_valid_q <= 1'b0;
      r5_valid_q <= 1'b0;
    end else begin
      square_low_q <= magnitude_q * magnitude_q[7:0];
      square_high_q <= magnitude_q * magnitude_q[15:8];
      square_q <= 32'(square_low_q) + {square_high_q, 8'd0};
      r4_valid_q <= r3_valid_q;
      r5_valid_q <= r4_valid_q;
    end
  end

  // R5: SUM OF SQUARES
  logic [39:0] ssr_q;
  logic        ssr_clock;

  sfe_clock_gate u_ssr_gate (
    .clk         (clk),
    .enable      (pixel_start || r5_valid_q),
    .test_enable (test_enable),
    .gated_clk   (ssr_clock)
  );

  always_ff @(posedge ssr_clock or negedge rst_n) begin
    if (!rst_n) begin
      ssr_q <= '0;
    end else begin
      ssr_q <= pixel_start ? 40'd0 : ssr_q + 40'(square_q);
    end
  end

  assign ssr = ssr_q;

endmodule
