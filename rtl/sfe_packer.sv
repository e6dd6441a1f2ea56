// Result buffer and sender of the 11-beat result packet.
module sfe_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         result_load,
  input  logic [255:0] result_x,
  input  logic [39:0]  result_ssr,
  input  logic [7:0]   result_iterations,
  input  logic [7:0]   result_status,
  input  logic [15:0]  result_tag,
  output logic         packer_busy,
  output logic [31:0]  res_tdata,
  output logic         res_tvalid,
  output logic         res_tlast,
  input  logic         res_tready
);

  localparam logic [7:0] TYPE_RESULT = 8'hA1;

  logic [255:0] x_q;
  logic [39:0]  ssr_q;
  logic [7:0]   iterations_q;
  logic         busy_q;         // from load until the last beat is accepted
  logic         sending_q;      // words 1 to 10 still to leave the buffer
  logic [3:0]   word_q;         // next word to leave the buffer
  logic [31:0]  word;
  logic         word_last;
  logic         take;
  logic [31:0]  skid_data_q;
  logic         skid_last_q;
  logic         skid_valid_q;
  logic [31:0]  tdata_q;
  logic         tvalid_q;
  logic         tlast_q;
  logic [31:0]  candidate_data;
  logic         candidate_valid;
  logic         candidate_last;
  logic         load;
  logic         output_free;

  assign load = result_load && !busy_q;
  assign output_free = !tvalid_q || res_tready;

  // RESULT BUFFER
  // Beat 0 goes straight into the output register, so status and tag need no storage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_q <= '0;
      ssr_q <= '0;
      iterations_q <= '0;
    end else if (load) begin
      x_q <= result_x;
      ssr_q <= result_ssr;
      iterations_q <= result_iterations;
    end
  end

  // WORD SELECT
  always_comb begin
    case (word_q)
      4'd1: word = x_q[31:0];
      4'd2: word = x_q[63:32];
      4'd3: word = x_q[95:64];
      4'd4: word = x_q[127:96];
      4'd5: word = x_q[159:128];
      4'd6: word = x_q[191:160];
      4'd7: word = x_q[223:192];
      4'd8: word = x_q[255:224];
      4'd9: word = ssr_q[31:0];
      4'd10: word = {8'h00, ssr_q[39:32], 8'h00, iterations_q};
      default: word = '0;
    endcase
  end

  assign word_last = word_q == 4'd10;

  // The buffer advances only when the skid register is free, so res_tready drives just
  // the output and skid controls and not the word select.
  assign take = sending_q && !skid_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      sending_q <= 1'b0;
      word_q <= '0;
    end else if (load) begin
      busy_q <= 1'b1;
      sending_q <= 1'b1;
      word_q <= 4'd1;
    end else begin
      if (take) begin
        word_q <= word_q + 4'd1;
        if (word_last) begin
          sending_q <= 1'b0;
        end
      end
      if (tvalid_q && res_tready && tlast_q) begin
        busy_q <= 1'b0;
      end
    end
  end

  // SKID REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data_q <= '0;
      skid_last_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (!skid_valid_q) begin
        skid_data_q <= word;
        skid_last_q <= word_last;
      end
      if (skid_valid_q) begin
        skid_valid_q <= !output_free;
      end else begin
        skid_valid_q <= take && !output_free;
      end
    end
  end

  // OUTPUT REGISTER
  // A load finds the output register empty, so res_tready only selects between the
  // candidate and the held beat.
  always_comb begin
    if (load) begin
      candidate_data = {TYPE_RESULT, result_status, result_tag};
      candidate_valid = 1'b1;
      candidate_last = 1'b0;
    end else if (skid_valid_q) begin
      candidate_data = skid_data_q;
      candidate_valid = 1'b1;
      candidate_last = skid_last_q;
    end else begin
      candidate_data = word;
      candidate_valid = take;
      candidate_last = take && word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      tdata_q <= '0;
      tvalid_q <= 1'b0;
      tlast_q <= 1'b0;
    end else if (output_free) begin
      tdata_q <= candidate_data;
      tvalid_q <= candidate_valid;
      tlast_q <= candidate_last;
    end
  end

  assign packer_busy = busy_q;
  assign res_tdata = tdata_q;
  assign res_tvalid = tvalid_q;
  assign res_tlast = tlast_q;

endmodule
