`timescale 1ns/1ps

// Memory BIST run on the block, driven and read through the TAP only.
module bist_sim_tb;

  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1001;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1010;
  // The expected IDCODE is the bench's own value, not the RTL's constant.
  // EXPECTED_IDCODE is defined once, in design.json's bench defines, which
  // sign-off passes to this bench and scripts/xsim.py and scripts/bist_sim.py
  // pass to theirs; a mask revision edits that definition and no bench.
  // Without it the bench does not compile.
  localparam logic [31:0] IDCODE = `EXPECTED_IDCODE;
  localparam int STATUS_BITS = 141;
  localparam longint CYCLE_LIMIT = 50000;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        bus_clk = 1'b0;
  logic        bus_rst_n = 1'b0;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic [71:0] evt_in = '0;
  logic        res_tready = 1'b1;
  wire         spec_tready;
  wire  [31:0] res_tdata;
  wire         res_tvalid;
  wire         res_tlast;
  wire  [71:0] evt_out;
  wire         tdo;
  wire         tdo_en;
  wire  [7:0]  scan_out;

  regent_sfe dut (
    .spec_tdata(32'd0),
    .spec_tvalid(1'b0),
    .spec_tlast(1'b0),
    .spec_tready(spec_tready),
    .res_tdata(res_tdata),
    .res_tvalid(res_tvalid),
    .res_tlast(res_tlast),
    .res_tready(res_tready),
    .evt_in(evt_in),
    .evt_out(evt_out),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bus_clk(bus_clk),
    .bus_rst_n(bus_rst_n)
  );

  // CLOCKS
  // The core halves alternate between 4.167 and 4.166 ns to give 8.333 ns at 1 ps resolution.
  longint core_cycle = 0;

  initial begin
    #1.3;
    forever begin
      core_clk = 1'b1;
      #4.167;
      core_clk = 1'b0;
      #4.166;
    end
  end

  initial begin
    #2.9;
    forever #5.0 bus_clk = !bus_clk;
  end

  initial begin
    #7.1;
    forever #20.0 tck = !tck;
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // EVENT BUS TRAFFIC
  always @(negedge bus_clk) evt_in <= {$urandom(), $urandom(), $urandom()};

  // TAP ACCESS
  longint capture_cycle = 0;
  longint update_cycle = 0;

  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  // Run-Test/Idle to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code);
    logic       out;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (captured != 4'b0101) $display("ERROR instruction register captured %b", captured);
  endtask

  // Capture happens at the third edge and update at the last edge.
  task automatic tap_dr(input int length, input logic [STATUS_BITS-1:0] data, output logic [STATUS_BITS-1:0] captured);
    logic out;
    captured = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    capture_cycle = core_cycle;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    update_cycle = core_cycle;
  endtask

  // SEQUENCE
  logic [STATUS_BITS-1:0] captured;
  logic                   out;
  longint                 request_cycle;
  longint                 load_cycle;
  string                  bits;

  initial begin
    // Resets
    repeat (8) @(posedge core_clk);
    trst_n = 1'b1;
    core_rst_n = 1'b1;
    bus_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    bist_sim_pkg::checking = 1'b1;

    // Run-Test/Idle and IDCODE
    tap_step(1'b0, 1'b0, out);
    tap_dr(32, '0, captured);
    if (captured[31:0] != IDCODE) $display("ERROR IDCODE read %08h", captured[31:0]);
    else $display("IDCODE %08h", captured[31:0]);

    // Request
    load_cycle = core_cycle;
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 1, captured);
    request_cycle = update_cycle;
    $display("REQUEST core cycle %0d", request_cycle);

    // Poll done with one-bit scans
    tap_ir(IR_BIST_STATUS);
    do begin
      tap_dr(1, '0, captured);
      if (core_cycle - request_cycle > CYCLE_LIMIT) begin
        $display("ERROR no done within %0d core cycles of the request", CYCLE_LIMIT);
        $finish;
      end
    end while (captured[0] != 1'b1);
    $display("DONE seen at core cycle %0d", capture_cycle);

    // Full read
    tap_dr(STATUS_BITS, '0, captured);
    bits = "";
    for (int i = 0; i < STATUS_BITS; i++) bits = {bits, captured[i] ? "1" : "0"};
    $display("STATUS %s", bits);
    $display("CYCLES request_to_capture %0d load_to_read %0d", capture_cycle - request_cycle, core_cycle - load_cycle);
    $finish;
  end

endmodule
