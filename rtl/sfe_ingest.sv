// Input stream slave that decodes packets and loads spectra and configuration.
module sfe_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic [31:0] spec_tdata,
  input  logic        spec_tvalid,
  input  logic        spec_tlast,
  output logic        spec_tready,
  output logic        spec_wr_en,
  output logic        spec_wr_buffer,
  output logic [7:0]  spec_wr_addr,
  output logic [15:0] spec_wr_data,
  output logic        ref_wr_en,
  output logic [1:0]  ref_wr_pair,
  output logic [8:0]  ref_wr_addr,
  output logic [31:0] ref_wr_data,
  output logic        gram_wr_en,
  output logic        gram_wr_set,
  output logic        gram_wr_macro,
  output logic [5:0]  gram_wr_addr,
  output logic        gram_wr_half,
  output logic [31:0] gram_wr_data,
  output logic        param_wr_en,
  output logic [3:0]  param_wr_index,
  output logic [31:0] param_wr_data,
  output logic [1:0]  buffer_full,
  output logic [31:0] buffer_tag,
  output logic [1:0]  buffer_set,
  output logic [1:0]  buffer_error,
  output logic [1:0]  buffer_config_valid,
  input  logic [1:0]  buffer_release,
  input  logic        bist_hold,
  input  logic        bist_clear,
  output logic        ingest_quiet
);

  // PACKET TYPES
  localparam logic [7:0] TYPE_SPECTRUM = 8'h51;
  localparam logic [7:0] TYPE_REFERENCE = 8'hC1;
  localparam logic [7:0] TYPE_GRAM = 8'hC2;
  localparam logic [7:0] TYPE_PARAMS = 8'hC3;

  typedef enum logic [3:0] {
    RECOVER,          // dropping through the first tlast after reset
    DROP,             // dropping the rest of a bad or unknown packet
    IDLE,             // waiting for a header
    SPECTRUM_LOW,     // taking a beat, writing its low bin
    SPECTRUM_HIGH,    // writing the high bin
    SPECTRUM_END,     // last bin written, buffer becomes full
    REFERENCE_WAIT,
    REFERENCE_DATA,
    GRAM_WAIT,
    GRAM_DATA,
    PARAMS_WAIT,
    PARAMS_DATA
  } state_t;

  state_t      state_q;
  state_t      state_d;
  logic        tready_q;
  logic        tready_d;
  logic        handshake;
  logic [7:0]  header_type;
  logic        header_accepted;
  logic        spectrum_header_q;
  logic [10:0] count_q;          // data beats taken in this packet
  logic        final_beat;       // the beat offered is the last one of its type
  logic        packet_end;
  logic        packet_good;
  logic        spectrum_error_q;
  logic        spectrum_end_q;
  logic        spectrum_long_q;

  // Buffers, valid bits and Gram set
  logic        fill_q;           // buffer that the next spectrum fills
  logic [1:0]  full_q;
  logic [31:0] tag_q;
  logic [1:0]  set_q;
  logic [1:0]  error_q;
  logic [1:0]  config_valid_q;
  logic        reference_valid_q;
  logic        params_valid_q;
  logic [1:0]  gram_valid_q;
  logic        load_set_q;       // set that the next GRAM packet loads, the other one is active
  logic        active_set;
  logic        header_room;
  logic        header_peek;
  logic        buffers_empty;
  logic        gram_set_free;

  // Write registers
  logic [31:0] data_q;
  logic [10:0] index_q;
  logic        half_q;
  logic        write_set_q;      // load_set_q changes with the last GRAM beat
  logic        spec_wr_en_q;
  logic        ref_wr_en_q;
  logic        gram_wr_en_q;
  logic        param_wr_en_q;

  assign handshake = spec_tvalid && tready_q;
  assign header_type = spec_tdata[31:24];
  assign header_accepted = handshake && state_q == IDLE;
  assign active_set = !load_set_q;

  // BEAT POSITION
  always_comb begin
    case (state_q)
      SPECTRUM_LOW: final_beat = count_q[6:0] == 7'd127;
      REFERENCE_DATA: final_beat = &count_q;
      GRAM_DATA: final_beat = count_q[6:0] == 7'd127;
      PARAMS_DATA: final_beat = count_q[3:0] == 4'd9;
      default: final_beat = 1'b0;
    endcase
  end

  assign packet_end = handshake && (spec_tlast || final_beat);
  assign packet_good = spec_tlast && final_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (state_q == IDLE) begin
      count_q <= '0;
    end else if (handshake) begin
      count_q <= count_q + 11'd1;
    end
  end

  // RESOURCE CHECKS
  assign header_room = !full_q[fill_q];
  assign header_peek = spec_tvalid && !tready_q && header_type != TYPE_SPECTRUM;
  assign buffers_empty = full_q == 2'b00;
  assign gram_set_free = !(full_q[0] && set_q[0] == load_set_q) && !(full_q[1] && set_q[1] == load_set_q);

  // PACKET STATE
  always_comb begin
    state_d = state_q;
    case (state_q)
      RECOVER,
      DROP: begin
        if (handshake && spec_tlast) begin
          state_d = IDLE;
        end
      end
      IDLE: begin
        if (handshake) begin
          case (header_type)
            TYPE_SPECTRUM: state_d = SPECTRUM_LOW;
            TYPE_REFERENCE: state_d = REFERENCE_WAIT;
            TYPE_GRAM: state_d = GRAM_WAIT;
            TYPE_PARAMS: state_d = PARAMS_WAIT;
            default: state_d = DROP;
          endcase
          if (spec_tlast && header_type == TYPE_SPECTRUM) begin
            state_d = SPECTRUM_END;
          end else if (spec_tlast) begin
            state_d = IDLE;
          end
        end
      end
      SPECTRUM_LOW: begin
        if (handshake) begin
          state_d = SPECTRUM_HIGH;
        end
      end
      SPECTRUM_HIGH: begin
        if (spectrum_end_q) begin
          state_d = SPECTRUM_END;
        end else begin
          state_d = SPECTRUM_LOW;
        end
      end
      SPECTRUM_END: begin
        if (spectrum_long_q) begin
          state_d = DROP;
        end else begin
          state_d = IDLE;
        end
      end
      REFERENCE_WAIT: begin
        if (buffers_empty) begin
          state_d = REFERENCE_DATA;
        end
      end
      GRAM_WAIT: begin
        if (gram_set_free) begin
          state_d = GRAM_DATA;
        end
      end
      PARAMS_WAIT: begin
        if (buffers_empty) begin
          state_d = PARAMS_DATA;
        end
      end
      REFERENCE_DATA,
      GRAM_DATA,
      PARAMS_DATA: begin
        if (packet_end && spec_tlast) begin
          state_d = IDLE;
        end else if (packet_end) begin
          state_d = DROP;
        end
      end
      default: state_d = DROP;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= RECOVER;
    end else begin
      state_q <= state_d;
    end
  end

  // READY
  // A header is taken at once when the next buffer is empty. Otherwise tready rises only
  // after the waiting beat has been seen not to be a SPECTRUM header. The drop after
  // reset pauses during a BIST hold because no packet is known to be in progress.
  always_comb begin
    case (state_q)
      RECOVER: tready_d = !(handshake && spec_tlast) && !bist_hold;
      DROP: tready_d = !(handshake && spec_tlast);
      IDLE: begin
        if (!handshake) begin
          tready_d = !bist_hold && (header_room || header_peek);
        end else if (spec_tlast) begin
          tready_d = header_type != TYPE_SPECTRUM && !bist_hold && header_room;
        end else begin
          tready_d = header_type != TYPE_REFERENCE && header_type != TYPE_GRAM && header_type != TYPE_PARAMS;
        end
      end
      SPECTRUM_LOW: tready_d = !handshake;
      SPECTRUM_HIGH: tready_d = !spectrum_end_q;
      SPECTRUM_END: tready_d = spectrum_long_q;
      REFERENCE_WAIT,
      PARAMS_WAIT: tready_d = buffers_empty;
      GRAM_WAIT: tready_d = gram_set_free;
      REFERENCE_DATA,
      GRAM_DATA,
      PARAMS_DATA: tready_d = !(handshake && spec_tlast);
      default: tready_d = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= tready_d;
    end
  end

  // SPECTRUM ENDING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_header_q <= 1'b0;
      spectrum_error_q <= 1'b0;
      spectrum_end_q <= 1'b0;
      spectrum_long_q <= 1'b0;
    end else begin
      spectrum_header_q <= header_accepted && header_type == TYPE_SPECTRUM;
      if (header_accepted) begin
        spectrum_error_q <= spec_tlast;
        spectrum_long_q <= 1'b0;
      end else if (state_q == SPECTRUM_LOW && handshake) begin
        spectrum_error_q <= spec_tlast != final_beat;
        spectrum_end_q <= spec_tlast || final_beat;
        spectrum_long_q <= !spec_tlast && final_beat;
      end
    end
  end

  // SPECTRUM BUFFERS
  // The header beat is still in data_q in the cycle after it was taken.
  // A buffer becomes full one cycle after its last bin was written, so no engine read
  // can meet that write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_q <= 1'b0;
      full_q <= '0;
      tag_q <= '0;
      set_q <= '0;
      error_q <= '0;
      config_valid_q <= '0;
    end else if (bist_clear) begin
      fill_q <= 1'b0;
      full_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (buffer_release[b]) begin
          full_q[b] <= 1'b0;
        end
      end
      if (spectrum_header_q) begin
        if (fill_q) begin
          tag_q[31:16] <= data_q[15:0];
        end else begin
          tag_q[15:0] <= data_q[15:0];
        end
        set_q[fill_q] <= active_set;
        config_valid_q[fill_q] <= reference_valid_q && params_valid_q && gram_valid_q[active_set];
      end
      if (state_q == SPECTRUM_END) begin
        full_q[fill_q] <= 1'b1;
        error_q[fill_q] <= spectrum_error_q;
        fill_q <= !fill_q;
      end
    end
  end

  // CONFIGURATION VALID BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_valid_q <= 1'b0;
      params_valid_q <= 1'b0;
      gram_valid_q <= '0;
      load_set_q <= 1'b1;
    end else if (bist_clear) begin
      reference_valid_q <= 1'b0;
      params_valid_q <= 1'b0;
      gram_valid_q <= '0;
      load_set_q <= 1'b1;
    end else if (header_accepted && spec_tlast) begin
      if (header_type == TYPE_REFERENCE) begin
        reference_valid_q <= 1'b0;
      end
      if (header_type == TYPE_PARAMS) begin
        params_valid_q <= 1'b0;
      end
      if (header_type == TYPE_GRAM) begin
        gram_valid_q[load_set_q] <= 1'b0;
        load_set_q <= !load_set_q;
      end
    end else if (packet_end) begin
      if (state_q == REFERENCE_DATA) begin
        reference_valid_q <= packet_good;
      end
      if (state_q == PARAMS_DATA) begin
        params_valid_q <= packet_good;
      end
      // A bad GRAM packet still makes its set active, so later spectra report it invalid.
      if (state_q == GRAM_DATA) begin
        gram_valid_q[load_set_q] <= packet_good;
        load_set_q <= !load_set_q;
      end
    end
  end

  // WRITE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      index_q <= '0;
      half_q <= 1'b0;
      write_set_q <= 1'b0;
      spec_wr_en_q <= 1'b0;
      ref_wr_en_q <= 1'b0;
      gram_wr_en_q <= 1'b0;
      param_wr_en_q <= 1'b0;
    end else begin
      if (tready_q) begin
        data_q <= spec_tdata;
        index_q <= count_q;
        write_set_q <= load_set_q;
      end else if (state_q == SPECTRUM_HIGH) begin
        data_q[15:0] <= data_q[31:16];
      end
      half_q <= state_q == SPECTRUM_HIGH;
      spec_wr_en_q <= (state_q == SPECTRUM_LOW && handshake) || state_q == SPECTRUM_HIGH;
      ref_wr_en_q <= state_q == REFERENCE_DATA && handshake;
      gram_wr_en_q <= state_q == GRAM_DATA && handshake;
      param_wr_en_q <= state_q == PARAMS_DATA && handshake;
    end
  end

  // OUTPUTS
  assign spec_tready = tready_q;

  assign spec_wr_en = spec_wr_en_q;
  assign spec_wr_buffer = fill_q;
  assign spec_wr_addr = {index_q[6:0], half_q};
  assign spec_wr_data = data_q[15:0];

  assign ref_wr_en = ref_wr_en_q;
  assign ref_wr_pair = index_q[9:8];
  assign ref_wr_addr = {index_q[10], index_q[7:0]};
  assign ref_wr_data = data_q;

  assign gram_wr_en = gram_wr_en_q;
  assign gram_wr_set = write_set_q;
  assign gram_wr_macro = index_q[1];
  assign gram_wr_addr = {1'b0, index_q[6:3], index_q[2]};
  assign gram_wr_half = index_q[0];
  assign gram_wr_data = data_q;

  assign param_wr_en = param_wr_en_q;
  assign param_wr_index = index_q[3:0];
  assign param_wr_data = data_q;

  assign buffer_full = full_q;
  assign buffer_tag = tag_q;
  assign buffer_set = set_q;
  assign buffer_error = error_q;
  assign buffer_config_valid = config_valid_q;

  // Quiet only when no write is still on its way to a macro.
  assign ingest_quiet = (state_q == IDLE || state_q == RECOVER) && !tready_q && buffers_empty && !spec_wr_en_q && !ref_wr_en_q && !gram_wr_en_q && !param_wr_en_q;

endmodule
