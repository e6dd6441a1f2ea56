// Pixel sequencer: spectrum buffer ownership, phase schedule and memory read issue.
module sfe_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_clear,
  // spectrum buffers
  input  logic [1:0]  buffer_full,
  input  logic [31:0] buffer_tag,
  input  logic [1:0]  buffer_set,
  input  logic [1:0]  buffer_error,
  input  logic [1:0]  buffer_config_valid,
  output logic [1:0]  buffer_release,
  // pixel
  output logic        pixel_start,
  output logic        pixel_buffer,
  output logic        pixel_set,
  // common lane issue
  output logic        issue_valid,
  output logic        issue_correlate,
  output logic        issue_parity,
  output logic        issue_clear,
  output logic [3:0]  issue_index,
  output logic [8:0]  issue_address,
  // reconstruction issue into lane 7
  output logic        recon_valid,
  output logic [8:0]  recon_address,
  // memory reads
  output logic        gram_read,
  output logic [4:0]  gram_address,
  output logic        spectrum_read,
  output logic [7:0]  spectrum_address,
  // update unit
  output logic [3:0]  broadcast_index,
  output logic        chain_load,
  output logic        chain_select,
  output logic        chain_shift,
  output logic        entry_valid,
  output logic        entry_load,
  output logic [3:0]  entry_index,
  input  logic        stop_valid,
  input  logic        stop,
  // result
  output logic        result_load,
  output logic [15:0] result_tag,
  output logic        result_invalid,
  output logic        result_error,
  input  logic        packer_busy,
  output logic        sequencer_idle
);

  // Correlation count at which frame 0 starts, so that its 32 issue slots are the last 32
  // correlation reads and the lane sums leave on the same chain schedule as an iteration.
  localparam logic [9:0] FRAME0_START = 10'd479;
  localparam logic [9:0] CORRELATE_LAST = 10'd511;
  localparam logic [5:0] FRAME_LAST = 6'd43;
  localparam logic [5:0] ISSUE_LAST = 6'd31;
  localparam logic [5:0] TAIL_START = 6'd35;
  // Reconstruction counts of the first and last spectrum read (bin i at 2i + 14 and 2i + 15),
  // and the last count, whose result load comes in the cycle in which the SSR takes bin 255.
  localparam logic [9:0] RECON_Y_FIRST = 10'd14;
  localparam logic [7:0] RECON_Y_OFFSET = 8'd7;
  localparam logic [9:0] RECON_Y_LAST = 10'd525;
  localparam logic [9:0] RECON_LAST = 10'd529;

  typedef enum logic [2:0] {
    IDLE,
    CORRELATE,
    ITERATE,
    RECONSTRUCT,
    RELEASE,
    HANDOFF
  } phase_t;

  // PHASE
  phase_t      phase_q;
  logic [9:0]  count_q;
  logic        buffer_q;
  logic        next_buffer_q;
  logic        set_q;
  logic        invalid_q;
  logic        error_q;
  logic [15:0] tag_q;
  logic        pixel_start_q;
  logic [1:0]  release_q;
  logic        result_load_q;
  logic        frame_active_q;
  logic [5:0]  frame_cycle_q;
  logic        squash_q;
  logic        take;
  logic        no_fit;

  assign take = phase_q == IDLE && buffer_full[next_buffer_q];
  assign no_fit = buffer_error[next_buffer_q] || !buffer_config_valid[next_buffer_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      count_q <= '0;
      next_buffer_q <= 1'b0;
    end else if (bist_clear) begin
      phase_q <= IDLE;
      count_q <= '0;
      next_buffer_q <= 1'b0;
    end else begin
      case (phase_q)
        IDLE: begin
          count_q <= '0;
          if (take) begin
            phase_q <= no_fit ? RELEASE : CORRELATE;
          end
        end
        CORRELATE: begin
          count_q <= count_q + 10'd1;
          if (count_q == CORRELATE_LAST) begin
            phase_q <= ITERATE;
          end
        end
        ITERATE: begin
          count_q <= '0;
          if (squash_q && frame_cycle_q == ISSUE_LAST) begin
            phase_q <= RECONSTRUCT;
          end
        end
        RECONSTRUCT: begin
          count_q <= count_q + 10'd1;
          if (count_q == RECON_LAST) begin
            phase_q <= RELEASE;
          end
        end
        RELEASE: begin
          next_buffer_q <= !buffer_q;
          phase_q <= HANDOFF;
        end
        HANDOFF: begin
          if (!packer_busy) begin
            phase_q <= IDLE;
          end
        end
        default: begin
          phase_q <= IDLE;
        end
      endcase
    end
  end

  // PIXEL DESCRIPTION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_q <= 1'b0;
      set_q <= 1'b0;
      invalid_q <= 1'b0;
      error_q <= 1'b0;
      tag_q <= '0;
    end else if (take) begin
      buffer_q <= next_buffer_q;
      set_q <= buffer_set[next_buffer_q];
      invalid_q <= !buffer_config_valid[next_buffer_q];
      error_q <= buffer_error[next_buffer_q];
      tag_q <= next_buffer_q ? buffer_tag[31:16] : buffer_tag[15:0];
    end
  end

  // PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_start_q <= 1'b0;
      release_q <= '0;
      result_load_q <= 1'b0;
    end else begin
      pixel_start_q <= take && !bist_clear;
      release_q[0] <= phase_q == RELEASE && !buffer_q && !bist_clear;
      release_q[1] <= phase_q == RELEASE && buffer_q && !bist_clear;
      result_load_q <= phase_q == HANDOFF && !packer_busy && !bist_clear;
    end
  end

  assign pixel_start = pixel_start_q;
  assign pixel_buffer = buffer_q;
  assign pixel_set = set_q;
  assign buffer_release = release_q;
  assign result_load = result_load_q;
  assign result_tag = tag_q;
  assign result_invalid = invalid_q;
  assign result_error = error_q;
  assign sequencer_idle = phase_q == IDLE;

  // FRAMES
  // Frame 0 carries the correlation sums, frame n > 0 is iteration n. A stop found during
  // frame n + 1 squashes its chain tail, but its issue runs on so that the lanes copy x(n).
  logic frame_iterate_q;
  logic frame_start;
  logic frame_end;

  assign frame_start = phase_q == CORRELATE && count_q == FRAME0_START;
  assign frame_end = squash_q && frame_cycle_q == ISSUE_LAST;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active_q <= 1'b0;
      frame_cycle_q <= '0;
      frame_iterate_q <= 1'b0;
      squash_q <= 1'b0;
    end else if (bist_clear || frame_start) begin
      frame_active_q <= frame_start && !bist_clear;
      frame_cycle_q <= '0;
      frame_iterate_q <= 1'b0;
      squash_q <= 1'b0;
    end else if (frame_active_q) begin
      if (frame_end) begin
        frame_active_q <= 1'b0;
      end
      if (frame_cycle_q == FRAME_LAST) begin
        frame_cycle_q <= '0;
        frame_iterate_q <= 1'b1;
      end else begin
        frame_cycle_q <= frame_cycle_q + 6'd1;
      end
      if (stop_valid && stop) begin
        squash_q <= 1'b1;
      end
    end
  end

  // CHAIN TAIL
  // Sixteen steps from cycle 36 of a frame: load accumulator 0, seven shifts, load
  // accumulator 1, seven shifts. Component k enters the update unit at step k + 1.
  logic       tail_active_q;
  logic [3:0] tail_step_q;
  logic       tail_load_q;
  logic       tail_start;

  assign tail_start = frame_active_q && frame_cycle_q == TAIL_START && !squash_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_active_q <= 1'b0;
      tail_step_q <= '0;
      tail_load_q <= 1'b0;
    end else if (bist_clear) begin
      tail_active_q <= 1'b0;
      tail_step_q <= '0;
      tail_load_q <= 1'b0;
    end else if (tail_start) begin
      tail_active_q <= 1'b1;
      tail_step_q <= '0;
      tail_load_q <= !frame_iterate_q;
    end else if (tail_active_q) begin
      tail_step_q <= tail_step_q + 4'd1;
      if (tail_step_q == 4'd15) begin
        tail_active_q <= 1'b0;
      end
    end
  end

  logic       chain_load_q;
  logic       chain_select_q;
  logic       chain_shift_q;
  logic       entry1_valid_q;
  logic       entry1_load_q;
  logic [3:0] entry1_index_q;
  logic       entry2_valid_q;
  logic       entry2_load_q;
  logic [3:0] entry2_index_q;
  logic       entry_valid_q;
  logic       entry_load_q;
  logic [3:0] entry_index_q;
  logic       tail_loads;

  assign tail_loads = tail_step_q[2:0] == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_load_q <= 1'b0;
      chain_select_q <= 1'b0;
      chain_shift_q <= 1'b0;
      entry1_valid_q <= 1'b0;
      entry1_load_q <= 1'b0;
      entry1_index_q <= '0;
      entry2_valid_q <= 1'b0;
      entry2_load_q <= 1'b0;
      entry2_index_q <= '0;
      entry_valid_q <= 1'b0;
      entry_load_q <= 1'b0;
      entry_index_q <= '0;
    end else begin
      chain_load_q <= tail_active_q && tail_loads;
      chain_select_q <= tail_step_q[3];
      chain_shift_q <= tail_active_q && !tail_loads;
      entry1_valid_q <= tail_active_q;
      entry1_load_q <= tail_load_q;
      entry1_index_q <= tail_step_q;
      entry2_valid_q <= entry1_valid_q;
      entry2_load_q <= entry1_load_q;
      entry2_index_q <= entry1_index_q;
      entry_valid_q <= entry2_valid_q;
      entry_load_q <= entry2_load_q;
      entry_index_q <= entry2_index_q;
    end
  end

  assign chain_load = chain_load_q;
  assign chain_select = chain_select_q;
  assign chain_shift = chain_shift_q;
  assign entry_valid = entry_valid_q;
  assign entry_load = entry_load_q;
  assign entry_index = entry_index_q;

  // ISSUE
  // Correlation and reconstruction cycle t reads bank word 256 (t & 1) + (t >> 1); issue
  // cycle c of a frame reads Gram word c and broadcasts x(c >> 1).
  logic       correlating;
  logic       iterating;
  logic       reconstructing;
  logic       recon_y;
  logic [7:0] recon_y_bin;
  logic       issue_valid_q;
  logic       issue_correlate_q;
  logic       issue_parity_q;
  logic       issue_clear_q;
  logic [3:0] issue_index_q;
  logic [8:0] issue_address_q;
  logic       recon_valid_q;
  logic       gram_read_q;
  logic [4:0] gram_address_q;
  logic       spectrum_read_q;
  logic [7:0] spectrum_address_q;
  logic [3:0] broadcast1_index_q;
  logic [3:0] broadcast_index_q;

  assign correlating = phase_q == CORRELATE;
  assign iterating = frame_active_q && frame_iterate_q && frame_cycle_q <= ISSUE_LAST;
  assign reconstructing = phase_q == RECONSTRUCT && !count_q[9];
  assign recon_y = phase_q == RECONSTRUCT && count_q >= RECON_Y_FIRST && count_q <= RECON_Y_LAST;
  assign recon_y_bin = count_q[8:1] - RECON_Y_OFFSET;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      issue_correlate_q <= 1'b0;
      issue_parity_q <= 1'b0;
      issue_clear_q <= 1'b0;
      issue_index_q <= '0;
      issue_address_q <= '0;
      recon_valid_q <= 1'b0;
      gram_read_q <= 1'b0;
      gram_address_q <= '0;
      spectrum_read_q <= 1'b0;
      spectrum_address_q <= '0;
      broadcast1_index_q <= '0;
      broadcast_index_q <= '0;
    end else begin
      issue_valid_q <= correlating || iterating;
      issue_correlate_q <= correlating;
      issue_parity_q <= correlating ? count_q[0] : frame_cycle_q[0];
      issue_clear_q <= correlating ? (count_q[8:1] == 8'd0) : (frame_cycle_q[4:1] == 4'd0);
      issue_index_q <= frame_cycle_q[4:1];
      issue_address_q <= {count_q[0], count_q[8:1]};
      recon_valid_q <= reconstructing;
      gram_read_q <= iterating;
      gram_address_q <= frame_cycle_q[4:0];
      spectrum_read_q <= correlating || recon_y;
      spectrum_address_q <= correlating ? count_q[8:1] : recon_y_bin;
      broadcast1_index_q <= issue_index_q;
      broadcast_index_q <= broadcast1_index_q;
    end
  end

  assign issue_valid = issue_valid_q;
  assign issue_correlate = issue_correlate_q;
  assign issue_parity = issue_parity_q;
  assign issue_clear = issue_clear_q;
  assign issue_index = issue_index_q;
  assign issue_address = issue_address_q;
  assign recon_valid = recon_valid_q;
  // The reconstruction address is the issue address: both registers took
  // {count_q[0], count_q[8:1]} every cycle, so synthesis merged them and the
  // RTL check found the RTL's copy without a partner.
  assign recon_address = issue_address_q;
  assign gram_read = gram_read_q;
  assign gram_address = gram_address_q;
  assign spectrum_read = spectrum_read_q;
  assign spectrum_address = spectrum_address_q;
  assign broadcast_index = broadcast_index_q;

endmodule
