// IEEE 1149.1 test access port with the scan and BIST data registers.
module sfe_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,
  input  logic         core_rst_n,     // port, resets the scanned registers in test mode
  output logic         test_mode,
  output logic         bist_request,
  input  logic         bist_done,      // core domain level
  input  logic [13:0]  bist_fail,      // core domain, stable while done is 1
  input  logic [125:0] bist_address    // core domain, stable while done is 1
);

  // INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_SCAN_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1001;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1010;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  // IDCODE: version 3 (release 2.0, a new mask set with new scan chains),
  // part 0x5FE0, manufacturer 0x000, bit 0 set. Release 1.2 reads
  // 0x15FE0001 and release 1.3, its ECO, 0x25FE0001.
  localparam logic [31:0] IDCODE = 32'h35FE0001;
  localparam int STATUS_BITS = 141;

  // CONTROLLER STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] UPDATE_IR = 4'hD;

  logic [3:0]               state_q;
  logic [3:0]               state_d;
  logic [3:0]               ir_shift_q;
  logic [3:0]               ir_q;
  logic                     test_mode_q;
  logic                     register_rst_n;   // reset of the scanned TCK registers
  logic [STATUS_BITS-1:0]   dr_q;             // shared data shift register
  logic [STATUS_BITS-1:0]   dr_capture;
  logic                     bist_request_q;
  logic                     done_sync;
  logic                     tdo_q;
  logic                     tdo_en_q;

  // CONTROLLER
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_d = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_d = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_d = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_d = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_d = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_d = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_d = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_d = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_d = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_d = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_d = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_d = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_d = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_d = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_d = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_d = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // The controller, instruction register and test mode take TRST directly, so that the first TCK edge after release counts.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_d;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= IR_CAPTURE;
      ir_q <= IR_IDCODE;
    end else begin
      if (state_q == CAPTURE_IR) begin
        ir_shift_q <= IR_CAPTURE;
      end else if (state_q == SHIFT_IR) begin
        ir_shift_q <= {tdi, ir_shift_q[3:1]};
      end

      if (state_q == TEST_LOGIC_RESET) begin
        ir_q <= IR_IDCODE;
      end else if (state_q == UPDATE_IR) begin
        ir_q <= ir_shift_q;
      end
    end
  end

  // TEST MODE
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode_q <= 1'b0;
    end else if (state_q == UPDATE_DR && ir_q == IR_SCAN_CTRL) begin
      test_mode_q <= dr_q[0];
    end
  end

  // In test mode TRST would also clear test mode, so the scanned registers take the core reset port instead.
  assign register_rst_n = test_mode_q ? core_rst_n : trst_n;

  // DONE SYNCHRONIZER
  sfe_sync #(
    .RESET_VALUE(1'b0)
  ) u_done_sync (
    .clk(tck),
    .rst_n(register_rst_n),
    .d(bist_done),
    .q(done_sync)
  );

  // CAPTURE VALUES
  // The status words are taken only while the synchronized done is 1, because they are stable only then.
  always_comb begin
    dr_capture = '0;
    case (ir_q)
      IR_IDCODE:      dr_capture[31:0] = IDCODE;
      IR_SCAN_CTRL:   dr_capture[0] = test_mode_q;
      IR_BIST_CTRL:   dr_capture[0] = bist_request_q;
      IR_BIST_STATUS: dr_capture = {bist_address & {126{done_sync}}, bist_fail & {14{done_sync}}, done_sync};
      default:        dr_capture[0] = 1'b0;
    endcase
  end

  // DATA REGISTERS
  always_ff @(posedge tck or negedge register_rst_n) begin
    if (!register_rst_n) begin
      dr_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      dr_q <= dr_capture;
    end else if (state_q == SHIFT_DR) begin
      dr_q <= {tdi, dr_q[STATUS_BITS-1:1]};
      if (ir_q == IR_IDCODE) begin
        dr_q[31] <= tdi;
      end else if (ir_q != IR_BIST_STATUS) begin
        dr_q[0] <= tdi;
      end
    end
  end

  always_ff @(posedge tck or negedge register_rst_n) begin
    if (!register_rst_n) begin
      bist_request_q <= 1'b0;
    end else if (state_q == UPDATE_DR && ir_q == IR_BIST_CTRL) begin
      bist_request_q <= dr_q[0];
    end
  end

  // TDO
  always_ff @(negedge tck or negedge register_rst_n) begin
    if (!register_rst_n) begin
      tdo_q <= 1'b0;
      tdo_en_q <= 1'b0;
    end else begin
      tdo_q <= (state_q == SHIFT_IR) ? ir_shift_q[0] : (state_q == SHIFT_DR) && dr_q[0];
      tdo_en_q <= (state_q == SHIFT_IR) || (state_q == SHIFT_DR);
    end
  end

  // OUTPUTS
  assign tdo = tdo_q;
  assign tdo_en = tdo_en_q;
  assign test_mode = test_mode_q;
  assign bist_request = bist_request_q;

endmodule
