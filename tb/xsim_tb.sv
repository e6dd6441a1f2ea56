`timescale 1ns/1ps

module xsim_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real BUS_PERIOD = 10.0;
  localparam real TCK_PERIOD = 40.0;

  // Reset lengths are the minimum low times of the specification
  localparam int CORE_RESET_EDGES = 4;
  localparam int BUS_RESET_EDGES = 4;
  localparam int TRST_EDGES = 2;

  // Outputs are checked from the sample after edge a3 of each domain
  localparam int FIRST_CHECKED_EDGE = 4;
  localparam int CHECKED_BITS = 4 + 32 + 72 + 1;  // control outputs, res_tdata, evt_out, tdo
  localparam int BUS_WORDS = 8;
  localparam int BUS_HISTORY = 4096;

  // The expected IDCODE is the bench's own value, not the RTL's constant.
  // EXPECTED_IDCODE is defined once, in design.json's bench defines, which
  // sign-off passes to this bench and scripts/xsim.py and scripts/bist_sim.py
  // pass to theirs; a mask revision edits that definition and no bench.
  // Without it the bench does not compile.
  localparam logic [31:0] IDCODE = `EXPECTED_IDCODE;
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [31:0] spec_tdata = '0;
  logic spec_tvalid = 1'b0;
  logic spec_tlast = 1'b0;
  wire spec_tready;
  wire [31:0] res_tdata;
  wire res_tvalid;
  wire res_tlast;
  logic res_tready = 1'b1;
  logic bus_clk = 1'b0;
  logic bus_rst_n = 1'b0;
  logic [71:0] evt_in = '0;
  wire [71:0] evt_out;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  wire tdo_en;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  regent_sfe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .spec_tdata(spec_tdata),
    .spec_tvalid(spec_tvalid),
    .spec_tlast(spec_tlast),
    .spec_tready(spec_tready),
    .res_tdata(res_tdata),
    .res_tvalid(res_tvalid),
    .res_tlast(res_tlast),
    .res_tready(res_tready),
    .bus_clk(bus_clk),
    .bus_rst_n(bus_rst_n),
    .evt_in(evt_in),
    .evt_out(evt_out),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  always #(BUS_PERIOD / 2.0) bus_clk = !bus_clk;
  always #(TCK_PERIOD / 2.0) tck = !tck;

  int core_cycles = 600;
  int core_edge = 0;
  int bus_edge = 0;
  int tck_edge = 0;

  // UNKNOWN COUNT
  // Outputs change 0.1 ns after their clock edge in the cell models, so a
  // sample at the edge sees what the receiver takes there.
  int checked_samples = 0;
  int unknown_samples = 0;
  string first_unknown = "none";
  int scan_out_unknown = 0;

  // Registers start unknown, so the outputs must be unknown at the first
  // edge of their clock, before the reset reaches them.
  int start_unknown = 0;

  task automatic check_known(input string name, input logic [71:0] value, input int width, input string clock_name,
                             input int edge_number);
    checked_samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (first_unknown == "none") begin
        for (int bit_index = 0; bit_index < width; bit_index++) begin
          if ($isunknown(value[bit_index]) && first_unknown == "none") begin
            if (width == 1) begin
              first_unknown = $sformatf("%s=%b at %0.3f ns (%s edge %0d)", name, value[0], $realtime, clock_name,
                                        edge_number);
            end else begin
              first_unknown = $sformatf("%s[%0d]=%b at %0.3f ns (%s edge %0d)", name, bit_index, value[bit_index],
                                        $realtime, clock_name, edge_number);
            end
          end
        end
      end
    end
  endtask

  // FUNCTION CHECKS
  // These show that the netlist runs at all, so that a design stuck at 0
  // cannot pass the unknown count.
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("xsim: %s", message);
  endtask

  // CORE DOMAIN
  int core_release_edge = 0;
  int tready_edge = 0;
  int reset_value_errors = 0;

  initial begin
    repeat (CORE_RESET_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_edge = core_edge + 1;
  end

  always @(posedge core_clk) begin
    core_edge++;
    if (core_edge == 1 && $isunknown({spec_tready, res_tvalid, res_tlast, res_tdata})) begin
      start_unknown++;
    end
    if (core_edge >= FIRST_CHECKED_EDGE) begin
      check_known("spec_tready", 72'(spec_tready), 1, "core_clk", core_edge);
      check_known("res_tvalid", 72'(res_tvalid), 1, "core_clk", core_edge);
      check_known("res_tlast", 72'(res_tlast), 1, "core_clk", core_edge);
      check_known("res_tdata", 72'(res_tdata), 32, "core_clk", core_edge);
      if ($isunknown(scan_out)) begin
        scan_out_unknown++;
      end

      // Reset values, and no result without a spectrum
      if (res_tvalid !== 1'b0) begin
        reset_value_errors++;
      end
      if ((core_release_edge == 0 || core_edge <= core_release_edge + 2) && spec_tready !== 1'b0) begin
        reset_value_errors++;
      end
    end
    if (core_release_edge != 0 && tready_edge == 0 && spec_tready === 1'b1) begin
      tready_edge = core_edge;
    end
  end

  // EVENT BUS
  // The bus is idle except for a few known words after release, which must
  // leave three edges after they enter.
  logic [71:0] evt_in_history [BUS_HISTORY];
  int bus_mismatches = 0;
  int bus_words_seen = 0;

  always @(posedge bus_clk) begin
    bus_edge++;
    if (bus_edge == 1 && $isunknown(evt_out)) begin
      start_unknown++;
    end
    evt_in_history[bus_edge % BUS_HISTORY] = evt_in;
    if (bus_edge >= FIRST_CHECKED_EDGE) begin
      check_known("evt_out", evt_out, 72, "bus_clk", bus_edge);
      if (evt_out !== evt_in_history[(bus_edge - 3) % BUS_HISTORY]) begin
        bus_mismatches++;
        if (bus_mismatches == 1) begin
          $display("xsim: evt_out %h at bus edge %0d, word in at edge %0d was %h", evt_out, bus_edge, bus_edge - 3,
                   evt_in_history[(bus_edge - 3) % BUS_HISTORY]);
        end
      end else if (evt_out != '0) begin
        bus_words_seen++;
      end
    end
  end

  initial begin
    for (int edge_number = 0; edge_number < BUS_HISTORY; edge_number++) begin
      evt_in_history[edge_number] = '0;
    end
    repeat (BUS_RESET_EDGES) @(posedge bus_clk);
    @(negedge bus_clk);
    bus_rst_n = 1'b1;

    repeat (40) @(negedge bus_clk);
    for (int word = 0; word < BUS_WORDS; word++) begin
      evt_in = {word[7:0], 64'hA5C3_0F96_5A3C_F069 ^ {8{word[7:0]}}};
      @(negedge bus_clk);
    end
    evt_in = '0;
  end

  // TAP
  // tms and tdi change at the falling edge and tdo is taken at the rising edge.
  logic [31:0] idcode_read = 'x;
  logic [3:0] ir_read = 'x;

  always @(posedge tck) begin
    tck_edge++;
    check_known("tdo_en", 72'(tdo_en), 1, "tck", tck_edge);
    check_known("tdo", 72'(tdo), 1, "tck", tck_edge);
  end

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  initial begin
    logic unused;

    repeat (TRST_EDGES) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;

    // Test-Logic-Reset, then Run-Test/Idle
    repeat (2) tap_step(1'b1, 1'b0, unused);
    repeat (3) tap_step(1'b0, 1'b0, unused);

    // IDCODE read, selected by Test-Logic-Reset
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_step(bit_index == 31, 1'b0, idcode_read[bit_index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);

    // IR scan of IDCODE, which shows the captured instruction
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, IR_IDCODE[bit_index], ir_read[bit_index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  end

  // RUN
  initial begin
    void'($value$plusargs("cycles=%d", core_cycles));
    $display("xsim: %0d core cycles, resets low for %0d core, %0d bus and %0d tck edges", core_cycles,
             CORE_RESET_EDGES, BUS_RESET_EDGES, TRST_EDGES);
    repeat (core_cycles) @(posedge core_clk);
    #1;

    if (start_unknown != 2) begin
      fail("outputs were known at the first clock edge, so the registers did not start unknown");
    end
    if (reset_value_errors != 0) begin
      fail($sformatf("spec_tready or res_tvalid not 0 at %0d core samples", reset_value_errors));
    end
    if (tready_edge == 0) begin
      fail("spec_tready never rose after the core reset");
    end else begin
      $display("xsim: spec_tready rose at core edge %0d, release at edge %0d", tready_edge, core_release_edge);
    end
    if (bus_mismatches != 0) begin
      fail($sformatf("evt_out differed from evt_in three edges earlier at %0d bus edges", bus_mismatches));
    end
    if (bus_words_seen != BUS_WORDS) begin
      fail($sformatf("%0d of %0d bus words passed", bus_words_seen, BUS_WORDS));
    end
    if (idcode_read !== IDCODE) begin
      fail($sformatf("IDCODE read %h", idcode_read));
    end
    if (ir_read !== IR_CAPTURE) begin
      fail($sformatf("instruction register captured %b", ir_read));
    end
    $display("xsim: IDCODE %h, IR capture %b, %0d bus words passed", idcode_read, ir_read, bus_words_seen);
    $display("xsim: scan_out unknown at %0d of %0d core samples (not checked)", scan_out_unknown,
             core_edge - FIRST_CHECKED_EDGE + 1);

    $display("XSIM_RESULT %s outputs=%0d core_cycles=%0d bus_cycles=%0d tck_cycles=%0d samples=%0d unknown=%0d function_failures=%0d first_x=%s",
             (unknown_samples == 0 && failures == 0) ? "pass" : "fail", CHECKED_BITS, core_edge, bus_edge,
             tck_edge, checked_samples, unknown_samples, failures, first_unknown);
    $finish;
  end

endmodule
