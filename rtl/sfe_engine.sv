// Fitting engine: sequencer, lanes, update and reconstruction, and the functional pins of every macro.
module sfe_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  // reference banks
  output logic [7:0]   ref_men,
  output logic [7:0]   ref_wen,
  output logic [7:0]   ref_ren,
  output logic [71:0]  ref_addr,
  output logic [127:0] ref_din,
  input  logic [127:0] ref_dout,
  // Gram macros
  output logic [3:0]   gram_men,
  output logic [3:0]   gram_wen,
  output logic [3:0]   gram_ren,
  output logic [23:0]  gram_addr,
  output logic [255:0] gram_din,
  output logic [255:0] gram_bm,
  input  logic [255:0] gram_dout,
  // spectrum buffers
  output logic [1:0]   spec_men,
  output logic [1:0]   spec_wen,
  output logic [1:0]   spec_ren,
  output logic [15:0]  spec_addr,
  output logic [31:0]  spec_din,
  input  logic [31:0]  spec_dout,
  // writes from ingest
  input  logic         spec_wr_en,
  input  logic         spec_wr_buffer,
  input  logic [7:0]   spec_wr_addr,
  input  logic [15:0]  spec_wr_data,
  input  logic         ref_wr_en,
  input  logic [1:0]   ref_wr_pair,
  input  logic [8:0]   ref_wr_addr,
  input  logic [31:0]  ref_wr_data,
  input  logic         gram_wr_en,
  input  logic         gram_wr_set,
  input  logic         gram_wr_macro,
  input  logic [5:0]   gram_wr_addr,
  input  logic         gram_wr_half,
  input  logic [31:0]  gram_wr_data,
  input  logic         param_wr_en,
  input  logic [3:0]   param_wr_index,
  input  logic [31:0]  param_wr_data,
  // spectrum buffer handshake
  input  logic [1:0]   buffer_full,
  input  logic [31:0]  buffer_tag,
  input  logic [1:0]   buffer_set,
  input  logic [1:0]   buffer_error,
  input  logic [1:0]   buffer_config_valid,
  output logic [1:0]   buffer_release,
  // result
  output logic         result_load,
  output logic [255:0] result_x,
  output logic [39:0]  result_ssr,
  output logic [7:0]   result_iterations,
  output logic [7:0]   result_status,
  output logic [15:0]  result_tag,
  input  logic         packer_busy,
  // BIST
  input  logic         bist_active,
  input  logic         bist_clear,
  output logic         engine_idle
);

  // SEQUENCER
  logic        pixel_start;
  logic        pixel_buffer;
  logic        pixel_set;
  logic        issue_valid;
  logic        issue_correlate;
  logic        issue_parity;
  logic        issue_clear;
  logic [3:0]  issue_index;
  logic [8:0]  issue_address;
  logic        recon_valid;
  logic [8:0]  recon_address;
  logic        gram_read;
  logic [4:0]  gram_address;
  logic        spectrum_read;
  logic [7:0]  spectrum_address;
  logic [3:0]  broadcast_index;
  logic        chain_load;
  logic        chain_select;
  logic        chain_shift;
  logic        entry_valid;
  logic        entry_load;
  logic [3:0]  entry_index;
  logic        stop_valid;
  logic        stop;
  logic        result_invalid;
  logic        result_error;
  logic        sequencer_idle;

  sfe_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .bist_clear          (bist_clear),
    .buffer_full         (buffer_full),
    .buffer_tag          (buffer_tag),
    .buffer_set          (buffer_set),
    .buffer_error        (buffer_error),
    .buffer_config_valid (buffer_config_valid),
    .buffer_release      (buffer_release),
    .pixel_start         (pixel_start),
    .pixel_buffer        (pixel_buffer),
    .pixel_set           (pixel_set),
    .issue_valid         (issue_valid),
    .issue_correlate     (issue_correlate),
    .issue_parity        (issue_parity),
    .issue_clear         (issue_clear),
    .issue_index         (issue_index),
    .issue_address       (issue_address),
    .recon_valid         (recon_valid),
    .recon_address       (recon_address),
    .gram_read           (gram_read),
    .gram_address        (gram_address),
    .spectrum_read       (spectrum_read),
    .spectrum_address    (spectrum_address),
    .broadcast_index     (broadcast_index),
    .chain_load          (chain_load),
    .chain_select        (chain_select),
    .chain_shift         (chain_shift),
    .entry_valid         (entry_valid),
    .entry_load          (entry_load),
    .entry_index         (entry_index),
    .stop_valid          (stop_valid),
    .stop                (stop),
    .result_load         (result_load),
    .result_tag          (result_tag),
    .result_invalid      (result_invalid),
    .result_error        (result_error),
    .packer_busy         (packer_busy),
    .sequencer_idle      (sequencer_idle)
  );

  // OPERANDS FROM THE SHARED MACROS
  // The spectrum and Gram DOUT registers feed the lanes through one buffer or set select.
  logic [15:0] spectrum_bin;
  logic [15:0] gram_entry [8];

  assign spectrum_bin = pixel_buffer ? spec_dout[31:16] : spec_dout[15:0];

  for (genvar l = 0; l < 8; l++) begin : g_entry
    localparam int BIT = 64*(l/4) + 16*(l%4);

    assign gram_entry[l] = pixel_set ? gram_dout[128 + BIT +: 16] : gram_dout[BIT +: 16];
  end

  // LANES
  logic [15:0] broadcast_x;
  logic [39:0] chain [9];
  logic        chain_sum_valid [8];
  logic        lane_recon_valid [9];
  logic [8:0]  lane_recon_address [9];
  logic [31:0] ref_data_q;

  assign chain[8] = '0;
  assign lane_recon_valid[8] = recon_valid;
  assign lane_recon_address[8] = recon_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_data_q <= '0;
    end else if (ref_wr_en) begin
      ref_data_q <= ref_wr_data;
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_lane
    sfe_lane #(
      .LANE (l)
    ) u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_enable       (test_enable),
      .bist_active       (bist_active),
      .issue_valid       (issue_valid),
      .issue_correlate   (issue_correlate),
      .issue_parity      (issue_parity),
      .issue_clear       (issue_clear),
      .issue_index       (issue_index),
      .issue_address     (issue_address),
      .recon_valid_in    (lane_recon_valid[l+1]),
      .recon_address_in  (lane_recon_address[l+1]),
      .recon_valid_out   (lane_recon_valid[l]),
      .recon_address_out (lane_recon_address[l]),
      .write_enable      (ref_wr_en && ref_wr_pair == 2'(l/2)),
      .write_address     (ref_wr_addr),
      .ref_men           (ref_men[l]),
      .ref_wen           (ref_wen[l]),
      .ref_ren           (ref_ren[l]),
      .ref_addr          (ref_addr[9*l +: 9]),
      .ref_dout          (ref_dout[16*l +: 16]),
      .gram_entry        (gram_entry[l]),
      .spectrum_bin      (spectrum_bin),
      .broadcast_x       (broadcast_x),
      .chain_load        (chain_load),
      .chain_select      (chain_select),
      .chain_shift       (chain_shift),
      .chain_in          (chain[l+1]),
      .chain_out         (chain[l]),
      .chain_sum_valid   (chain_sum_valid[l])
    );

    assign ref_din[16*l +: 16] = (l % 2 == 0) ? ref_data_q[15:0] : ref_data_q[31:16];
  end

  // UPDATE
  logic [4:0] m_shift;
  logic       converged;

  sfe_update u_update (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .param_wr_en     (param_wr_en),
    .param_wr_index  (param_wr_index),
    .param_wr_data   (param_wr_data),
    .pixel_start     (pixel_start),
    .chain_data      (chain[0]),
    .entry_valid     (entry_valid),
    .entry_load      (entry_load),
    .entry_index     (entry_index),
    .broadcast_index (broadcast_index),
    .broadcast_x     (broadcast_x),
    .coefficients    (result_x),
    .stop_valid      (stop_valid),
    .stop            (stop),
    .converged       (converged),
    .iterations      (result_iterations),
    .m_shift         (m_shift)
  );

  // RECONSTRUCTION
  // m(i) is below 2^36, so only the low chain bits are taken.
  logic residual_saturated;

  sfe_recon u_recon (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .pixel_start        (pixel_start),
    .sum_valid          (chain_sum_valid[0]),
    .sum_data           (chain[0][35:0]),
    .spectrum_bin       (spectrum_bin),
    .m_shift            (m_shift),
    .ssr                (result_ssr),
    .residual_saturated (residual_saturated)
  );

  assign result_status = {3'd0, result_error, residual_saturated, pixel_set, result_invalid, converged};

  // GRAM PINS
  // Macro 2S + s of set S. Reads address both macros of the pixel's set; a write takes one
  // macro of the other set, with the data on both halves and the half chosen by the mask.
  logic [3:0]  gram_men_q;
  logic [3:0]  gram_wen_q;
  logic [3:0]  gram_ren_q;
  logic [5:0]  gram_addr_q [4];
  logic [31:0] gram_data_q;
  logic        gram_low_q;
  logic        gram_high_q;

  for (genvar m = 0; m < 4; m++) begin : g_gram
    logic write;
    logic read;

    assign write = gram_wr_en && gram_wr_set == 1'(m / 2) && gram_wr_macro == 1'(m % 2);
    assign read = gram_read && pixel_set == 1'(m / 2);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gram_men_q[m] <= 1'b0;
        gram_wen_q[m] <= 1'b0;
        gram_ren_q[m] <= 1'b0;
        gram_addr_q[m] <= '0;
      end else begin
        gram_men_q[m] <= (write || read) && !bist_active;
        gram_wen_q[m] <= write && !bist_active;
        gram_ren_q[m] <= read && !write && !bist_active;
        gram_addr_q[m] <= write ? gram_wr_addr : {1'b0, gram_address};
      end
    end

    assign gram_addr[6*m +: 6] = gram_addr_q[m];
    assign gram_din[64*m +: 64] = {gram_data_q, gram_data_q};
    assign gram_bm[64*m +: 64] = {{32{gram_high_q}}, {32{gram_low_q}}};

    read_write_apart: assert property (@(posedge clk) !(write && read));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gram_data_q <= '0;
      gram_low_q <= 1'b0;
      gram_high_q <= 1'b0;
    end else if (gram_wr_en) begin
      gram_data_q <= gram_wr_data;
      gram_low_q <= !gram_wr_half;
      gram_high_q <= gram_wr_half;
    end
  end

  assign gram_men = gram_men_q;
  assign gram_wen = gram_wen_q;
  assign gram_ren = gram_ren_q;

  // SPECTRUM BUFFER PINS
  logic [1:0]  spec_men_q;
  logic [1:0]  spec_wen_q;
  logic [1:0]  spec_ren_q;
  logic [7:0]  spec_addr_q [2];
  logic [15:0] spec_data_q;

  for (genvar b = 0; b < 2; b++) begin : g_spec
    logic write;
    logic read;

    assign write = spec_wr_en && spec_wr_buffer == 1'(b);
    assign read = spectrum_read && pixel_buffer == 1'(b);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        spec_men_q[b] <= 1'b0;
        spec_wen_q[b] <= 1'b0;
        spec_ren_q[b] <= 1'b0;
        spec_addr_q[b] <= '0;
      end else begin
        spec_men_q[b] <= (write || read) && !bist_active;
        spec_wen_q[b] <= write && !bist_active;
        spec_ren_q[b] <= read && !write && !bist_active;
        spec_addr_q[b] <= write ? spec_wr_addr : spectrum_address;
      end
    end

    assign spec_addr[8*b +: 8] = spec_addr_q[b];
    assign spec_din[16*b +: 16] = spec_data_q;

    read_write_apart: assert property (@(posedge clk) !(write && read));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_data_q <= '0;
    end else if (spec_wr_en) begin
      spec_data_q <= spec_wr_data;
    end
  end

  assign spec_men = spec_men_q;
  assign spec_wen = spec_wen_q;
  assign spec_ren = spec_ren_q;

  // IDLE AND BIST
  // Idle also waits for the last registered macro access, so BIST takes the macros only after
  // every functional enable has fallen.
  assign engine_idle = sequencer_idle && !(|ref_men) && !(|gram_men) && !(|spec_men);

  functional_quiet: assert property (@(posedge clk) !(bist_active && ((|ref_men) || (|gram_men) || (|spec_men))));

endmodule
