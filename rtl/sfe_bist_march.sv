// March C- sequencer for all macros of one geometry, with the expected data for the collars.
module sfe_bist_march #(
  parameter int WORDS = 512,
  parameter int WIDTH = 16,
  parameter int BACKGROUNDS = 5,
  parameter int ADDR_WIDTH = $clog2(WORDS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  gate_enable,    // the controller's bist_active: the clock runs only in a BIST run
  input  logic                  test_enable,    // scan_en, opens the clock gate in scan shift
  input  logic                  run,            // level, the march stops as soon as it falls
  output logic                  finished,       // every background done, held while run stays 1
  // operation, one cycle ahead of the collar registers
  output logic                  op_men,
  output logic                  op_wen,
  output logic                  op_ren,
  output logic [ADDR_WIDTH-1:0] op_addr,
  output logic [WIDTH-1:0]      op_data,
  // compare, aligned with the DOUT registers
  output logic                  compare_en,
  output logic [ADDR_WIDTH-1:0] compare_addr,
  output logic [WIDTH-1:0]      compare_data
);

  localparam logic [ADDR_WIDTH-1:0] LAST_ADDR = ADDR_WIDTH'(WORDS - 1);
  localparam logic [2:0] LAST_BACKGROUND = 3'(BACKGROUNDS - 1);

  // Background 0 is all zeros and background k alternates in runs of 2**(k-1) bits.
  function automatic logic [WIDTH-1:0] background_word(input logic [2:0] index);
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i++) begin
      word[i] = (index != 3'd0) && ((i >> (index - 3'd1)) % 2 == 1);
    end
    return word;
  endfunction

  logic                  running_q;
  logic                  finished_q;
  logic [2:0]            background_q;
  logic [2:0]            element_q;      // March C- elements 0 to 5
  logic                  phase_q;        // 0 read, 1 write, in elements 1 to 4
  logic [ADDR_WIDTH-1:0] address_q;

  logic                  two_ops;
  logic                  is_write;
  logic                  is_read;
  logic                  invert;
  logic                  address_down;
  logic                  element_done;
  logic                  word_done;
  logic                  start;

  // CLOCK GATE
  // Every register of the sequencer is behind this gate, open from the edge
  // after bist_active rises to the edge at which it falls. run rises three
  // gated edges after the first and falls seven before the last, so the
  // sequence registers, the operation registers and the compare pipeline
  // reach their idle values while the clock still runs.
  logic                  gated_clk;

  sfe_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // ELEMENT DECODE
  // Elements: up (w D), up (r D, w ~D), up (r ~D, w D), down (r D, w ~D), down (r ~D, w D), up (r D).
  assign two_ops = (element_q != 3'd0) && (element_q != 3'd5);
  assign is_write = (element_q == 3'd0) || (two_ops && phase_q);
  assign is_read = !is_write;
  assign invert = phase_q ? (element_q == 3'd1 || element_q == 3'd3) : (element_q == 3'd2 || element_q == 3'd4);
  assign address_down = (element_q == 3'd3) || (element_q == 3'd4);
  assign word_done = !two_ops || phase_q;
  assign element_done = word_done && (address_down ? (address_q == '0) : (address_q == LAST_ADDR));
  assign start = run && !running_q && !finished_q;

  // SEQUENCE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      finished_q <= 1'b0;
      background_q <= '0;
      element_q <= '0;
      phase_q <= 1'b0;
      address_q <= '0;
    end else if (!run) begin
      running_q <= 1'b0;
      finished_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
      background_q <= '0;
      element_q <= '0;
      phase_q <= 1'b0;
      address_q <= '0;
    end else if (running_q) begin
      phase_q <= two_ops && !phase_q;
      if (element_done) begin
        if (element_q == 3'd5) begin
          element_q <= '0;
          address_q <= '0;
          if (background_q == LAST_BACKGROUND) begin
            running_q <= 1'b0;
            finished_q <= 1'b1;
          end else begin
            background_q <= background_q + 3'd1;
          end
        end else begin
          element_q <= element_q + 3'd1;
          address_q <= (element_q == 3'd2 || element_q == 3'd3) ? LAST_ADDR : '0;
        end
      end else if (word_done) begin
        address_q <= address_down ? address_q - 1'b1 : address_q + 1'b1;
      end
    end
  end

  // OPERATION REGISTERS
  logic                  op_men_q;
  logic                  op_wen_q;
  logic                  op_ren_q;
  logic [ADDR_WIDTH-1:0] op_addr_q;
  logic [WIDTH-1:0]      op_data_q;
  logic [2:0]            op_background_q;
  logic                  op_invert_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_men_q <= 1'b0;
      op_wen_q <= 1'b0;
      op_ren_q <= 1'b0;
    end else begin
      op_men_q <= run && running_q;
      op_wen_q <= run && running_q && is_write;
      op_ren_q <= run && running_q && is_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    op_addr_q <= address_q;
    op_data_q <= background_word(background_q) ^ {WIDTH{invert}};
    op_background_q <= background_q;
    op_invert_q <= invert;
  end

  // COMPARE PIPELINE
  // A read leaves the collar register one cycle after the operation register and reaches the DOUT register two cycles later.
  logic [2:0]            read_q;
  // Each stage is a register of its own name: synthesis writes an unpacked
  // array as one vector under its first element's name, which the RTL check
  // cannot pair with the RTL's elements.
  logic [ADDR_WIDTH-1:0] read_addr_1_q;
  logic [ADDR_WIDTH-1:0] read_addr_2_q;
  logic [ADDR_WIDTH-1:0] read_addr_3_q;
  logic [2:0]            read_background_1_q;
  logic [2:0]            read_background_2_q;
  logic [1:0]            read_invert_q;
  logic [WIDTH-1:0]      compare_data_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= {read_q[1:0], op_ren_q};
    end
  end

  always_ff @(posedge gated_clk) begin
    read_addr_1_q <= op_addr_q;
    read_addr_2_q <= read_addr_1_q;
    read_addr_3_q <= read_addr_2_q;
    read_background_1_q <= op_background_q;
    read_background_2_q <= read_background_1_q;
    read_invert_q <= {read_invert_q[0], op_invert_q};
    compare_data_q <= background_word(read_background_2_q) ^ {WIDTH{read_invert_q[1]}};
  end

  // OUTPUTS
  assign finished = finished_q;
  assign op_men = op_men_q;
  assign op_wen = op_wen_q;
  assign op_ren = op_ren_q;
  assign op_addr = op_addr_q;
  assign op_data = op_data_q;
  assign compare_en = read_q[2];
  assign compare_addr = read_addr_3_q;
  assign compare_data = compare_data_q;

endmodule
