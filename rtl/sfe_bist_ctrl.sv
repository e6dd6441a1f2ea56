// BIST controller: grant at a pixel boundary, quiet windows around BIST enable, run, abort and done.
module sfe_bist_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_request,     // TCK domain level
  input  logic       ingest_quiet,
  input  logic       engine_idle,
  input  logic [2:0] march_finished,
  output logic       bist_hold,
  output logic       bist_active,
  output logic       bist_clear,
  output logic       bist_enable,      // to every collar, A_BIST_EN one cycle later
  output logic       march_run,
  output logic       status_clear,
  output logic       bist_done
);

  typedef enum logic [3:0] {
    IDLE,
    HOLD,      // ingest finishes its packet, the engine its pixels
    ACTIVE,    // functional enables off
    ENTER,     // BIST enable up, no access yet
    RUN,
    DRAIN,     // no access, last reads compared
    LEAVE,     // BIST enable down, no access yet
    CLEAR,
    DONE
  } state_t;

  // Cycles spent in the window states. Every collar adds one register, so each window keeps one cycle of margin.
  localparam logic [1:0] ACTIVE_CYCLES = 2'd1;
  localparam logic [1:0] ENTER_CYCLES = 2'd1;
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;
  localparam logic [1:0] LEAVE_CYCLES = 2'd1;

  state_t     state_q;
  state_t     state_d;
  logic [1:0] window_q;
  logic [1:0] window_d;
  logic       request_sync;
  logic       request_prev_q;
  logic       request_rise;
  logic       completed_q;
  logic       hold_q;
  logic       active_q;
  logic       clear_q;
  logic       enable_q;
  logic       run_q;
  logic       status_clear_q;
  logic       done_q;

  // REQUEST
  // Both stages and the previous value reset to 1, so a reset on either side can abort a run but never start one.
  sfe_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(bist_request),
    .q(request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_prev_q <= 1'b1;
    end else begin
      request_prev_q <= request_sync;
    end
  end

  assign request_rise = request_sync && !request_prev_q;

  // SEQUENCE
  always_comb begin
    state_d = state_q;
    window_d = (window_q != 2'd0) ? window_q - 2'd1 : 2'd0;
    case (state_q)
      IDLE: begin
        if (request_rise) begin
          state_d = HOLD;
        end
      end
      HOLD: begin
        if (!request_sync) begin
          state_d = IDLE;
        end else if (ingest_quiet && engine_idle) begin
          state_d = ACTIVE;
          window_d = ACTIVE_CYCLES;
        end
      end
      ACTIVE: begin
        if (!request_sync) begin
          state_d = DRAIN;
          window_d = DRAIN_CYCLES;
        end else if (window_q == 2'd0) begin
          state_d = ENTER;
          window_d = ENTER_CYCLES;
        end
      end
      ENTER: begin
        if (!request_sync) begin
          state_d = DRAIN;
          window_d = DRAIN_CYCLES;
        end else if (window_q == 2'd0) begin
          state_d = RUN;
        end
      end
      RUN: begin
        if (!request_sync || (&march_finished)) begin
          state_d = DRAIN;
          window_d = DRAIN_CYCLES;
        end
      end
      DRAIN: begin
        if (window_q == 2'd0) begin
          state_d = LEAVE;
          window_d = LEAVE_CYCLES;
        end
      end
      LEAVE: begin
        if (window_q == 2'd0) begin
          state_d = CLEAR;
        end
      end
      CLEAR: begin
        if (completed_q && request_sync) begin
          state_d = DONE;
        end else begin
          state_d = IDLE;
        end
      end
      DONE: begin
        if (!request_sync) begin
          state_d = IDLE;
        end
      end
      default: begin
        state_d = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      window_q <= '0;
      completed_q <= 1'b0;
    end else begin
      state_q <= state_d;
      window_q <= window_d;
      if (state_q == HOLD) begin
        completed_q <= 1'b0;
      end else if (state_q == RUN && request_sync && (&march_finished)) begin
        completed_q <= 1'b1;
      end
    end
  end

  // OUTPUT REGISTERS
  // Each output has its own register so that the engine and the collars see no decode glitch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      active_q <= 1'b0;
      clear_q <= 1'b0;
      enable_q <= 1'b0;
      run_q <= 1'b0;
      status_clear_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      hold_q <= state_d != IDLE && state_d != DONE;
      active_q <= state_d != IDLE && state_d != HOLD && state_d != DONE;
      clear_q <= state_d == CLEAR;
      enable_q <= state_d == ENTER || state_d == RUN || state_d == DRAIN;
      run_q <= state_d == RUN;
      status_clear_q <= state_q == HOLD && state_d == ACTIVE;
      done_q <= state_d == DONE;
    end
  end

  // OUTPUTS
  assign bist_hold = hold_q;
  assign bist_active = active_q;
  assign bist_clear = clear_q;
  assign bist_enable = enable_q;
  assign march_run = run_q;
  assign status_clear = status_clear_q;
  assign bist_done = done_q;

endmodule
