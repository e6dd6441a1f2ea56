`timescale 1ns/1ps

module scan_sim_tb;

  localparam real INPUT_DELAY = 16.0;   // after the rising edge, as in the port budget
  localparam real STROBE_DELAY = 16.0;  // after the falling edge
  localparam real HALF_PERIOD = 20.0;
  localparam int MAX_REPORTS = 20;

  // PEEK_CELLS and peek_cells(), one entry for each scan register of the netlist
  `include "scan_sim_peek.svh"

  // PORTS
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        trst_n = 1'b1;
  logic        core_clk = 1'b0;
  logic        bus_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        bus_rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         tdo;
  wire         tdo_en;
  wire  [71:0] evt_out;
  wire  [31:0] res_tdata;
  wire         res_tlast;
  wire         res_tvalid;
  wire         spec_tready;

  regent_sfe dut (
    .bus_clk(bus_clk),
    .bus_rst_n(bus_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .res_tlast(res_tlast),
    .res_tready(1'b0),
    .res_tvalid(res_tvalid),
    .scan_en(scan_en),
    .spec_tlast(1'b0),
    .spec_tready(spec_tready),
    .spec_tvalid(1'b0),
    .tck(tck),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .tms(tms),
    .trst_n(trst_n),
    .evt_in(72'd0),
    .evt_out(evt_out),
    .res_tdata(res_tdata),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .spec_tdata(32'd0)
  );

  // TEST DATA
  int         data_file;
  int         chains;
  int         cells;
  int         flush_steps;
  int         load_steps;
  int         loads;
  int         chain_length [];
  int         shift_cycles [];
  logic [7:0] flush_in [];
  logic [7:0] load_in [];
  logic [7:0] expected [];   // state after each load and after the capture, positions 1 to cells
  int         peek_index [];
  logic [7:0] samples [];
  logic [7:0] unload_first;
  logic       tdo_sample;
  int         reports = 0;
  int         mismatches = 0;

  function automatic int next_value();
    int value;
    if ($fscanf(data_file, "%h", value) != 1) begin
      $display("ERROR scan_sim data file ends early");
      $finish;
    end
    return value;
  endfunction

  task automatic read_data(input string path);
    data_file = $fopen(path, "r");
    if (data_file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    chains = next_value();
    cells = next_value();
    flush_steps = next_value();
    load_steps = next_value();
    loads = next_value();
    if (chains != 8) begin
      $display("ERROR data file has %0d chains, the block has 8 scan ports", chains);
      $finish;
    end
    chain_length = new[chains];
    shift_cycles = new[chains];
    for (int chain = 0; chain < chains; chain++) begin
      chain_length[chain] = next_value();
      shift_cycles[chain] = next_value();
    end
    flush_in = new[flush_steps];
    foreach (flush_in[step]) flush_in[step] = 8'(next_value());
    load_in = new[loads * load_steps];
    foreach (load_in[step]) load_in[step] = 8'(next_value());
    expected = new[(loads + 1) * (cells + 1)];
    foreach (expected[index]) expected[index] = 8'(next_value());
    peek_index = new[chains * (cells + 1)];
    foreach (peek_index[index]) begin
      peek_index[index] = next_value();
      if (peek_index[index] >= PEEK_CELLS) begin
        $display("ERROR peek index %0d beyond the %0d scan registers", peek_index[index], PEEK_CELLS);
        $finish;
      end
    end
    $fclose(data_file);
    samples = new[flush_steps > load_steps ? flush_steps : load_steps];
  endtask

  task automatic report(input string text);
    mismatches++;
    if (reports < MAX_REPORTS) begin
      $display("MISMATCH %s", text);
    end
    reports++;
  endtask

  // TCK CYCLE
  // Inputs change 16 ns after the rising edge, so a falling-edge register
  // behind scan_in takes the bit in the same cycle. Outputs are strobed
  // before the next rising edge.
  task automatic tck_cycle(input logic tms_next, input logic tdi_next, input logic [7:0] scan_next);
    tck = 1'b1;
    #(INPUT_DELAY);
    tms = tms_next;
    tdi = tdi_next;
    scan_in = scan_next;
    #(HALF_PERIOD - INPUT_DELAY);
    tck = 1'b0;
    #(STROBE_DELAY);
    tdo_sample = tdo;
    #(HALF_PERIOD - STROBE_DELAY);
  endtask

  // TAP
  // Each cycle applies the TMS value for the next rising edge. The scans
  // start and end in Run-Test/Idle with TMS low.
  task automatic tap_reset();
    tms = 1'b1;
    repeat (5) tck_cycle(1'b1, 1'b0, '0);
    tck_cycle(1'b0, 1'b0, '0);
    tck_cycle(1'b0, 1'b0, '0);
  endtask

  task automatic tap_scan(input logic instruction, input int width, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    data_out = '0;
    tck_cycle(1'b1, 1'b0, '0);
    if (instruction) begin
      tck_cycle(1'b1, 1'b0, '0);
    end
    tck_cycle(1'b0, 1'b0, '0);
    tck_cycle(1'b0, 1'b0, '0);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      tck_cycle(bit_index == width - 1, data_in[bit_index], '0);
      data_out[bit_index] = tdo_sample;
    end
    tck_cycle(1'b1, 1'b0, '0);
    tck_cycle(1'b0, 1'b0, '0);
    tck_cycle(1'b0, 1'b0, '0);
  endtask

  // CHECKS
  task automatic check_state(input string phase, input int state);
    for (int chain = 0; chain < chains; chain++) begin
      for (int position = 1; position <= chain_length[chain]; position++) begin
        logic want;
        logic got;
        want = expected[state * (cells + 1) + position][chain];
        got = peeked[peek_index[chain * (cells + 1) + position]];
        if (got !== want) begin
          report($sformatf("%s chain %0d position %0d holds %b, expected %b", phase, chain, position, got, want));
        end
      end
    end
  endtask

  // Position n leaves first, before the first shift edge
  task automatic check_unload(input string phase, input int state);
    for (int chain = 0; chain < chains; chain++) begin
      for (int index = 0; index < chain_length[chain]; index++) begin
        logic want;
        logic got;
        want = expected[state * (cells + 1) + chain_length[chain] - index][chain];
        got = index == 0 ? unload_first[chain] : samples[index - 1][chain];
        if (got !== want) begin
          report($sformatf("%s chain %0d bit %0d of unload (position %0d) is %b, expected %b",
                           phase, chain, index, chain_length[chain] - index, got, want));
        end
      end
    end
  endtask

  task automatic shift_load(input int load);
    unload_first = scan_out;
    for (int step = 0; step < load_steps; step++) begin
      tck_cycle(1'b0, 1'b0, load_in[load * load_steps + step]);
      samples[step] = scan_out;
    end
  endtask

  function automatic int count_flush(input int chain, input int latency);
    int count = 0;
    for (int step = latency; step < flush_steps; step++) begin
      if (samples[step][chain] !== flush_in[step - latency][chain]) begin
        count++;
      end
    end
    return count;
  endfunction

  // SESSION
  initial begin
    string data_path;
    logic [31:0] captured;
    int phase_start;
    int count;
    int measured;
    int reset_cells;

    if (!$value$plusargs("data=%s", data_path)) begin
      $display("ERROR no +data= file");
      $finish;
    end
    read_data(data_path);
    #100;

    // Test mode through SCAN_CTRL, TRST high throughout
    tap_reset();
    tap_scan(1'b1, 4, 32'b1000, captured);
    $display("TAP instruction capture %b", captured[3:0]);
    if (captured[3:0] !== 4'b0101) begin
      report($sformatf("instruction register captured %b, expected 0101", captured[3:0]));
    end
    tap_scan(1'b0, 1, 32'd1, captured);
    tap_scan(1'b0, 1, 32'd1, captured);
    $display("TAP SCAN_CTRL read back %b", captured[0]);
    if (captured[0] !== 1'b1) begin
      report("SCAN_CTRL reads 0 after it was loaded with 1");
    end

    // Flush
    #(HALF_PERIOD);
    scan_en = 1'b1;
    #(HALF_PERIOD);
    for (int step = 0; step < flush_steps; step++) begin
      tck_cycle(1'b0, 1'b0, flush_in[step]);
      samples[step] = scan_out;
    end
    for (int chain = 0; chain < chains; chain++) begin
      count = count_flush(chain, shift_cycles[chain]);
      measured = -1;
      for (int latency = 1; latency < flush_steps - 64 && measured < 0; latency++) begin
        if (count_flush(chain, latency) == 0) begin
          measured = latency;
        end
      end
      $display("FLUSH chain %0d cells %0d shift_cycles %0d measured %0d mismatches %0d",
               chain, chain_length[chain], shift_cycles[chain], measured, count);
      if (count != 0) begin
        report($sformatf("flush of chain %0d: %0d bits differ at %0d shift cycles (%0d would match)",
                         chain, count, shift_cycles[chain], measured));
      end
    end

    // Loads, each read back by name and unloaded by the next
    for (int load = 0; load < loads; load++) begin
      phase_start = mismatches;
      shift_load(load);
      if (load > 0) begin
        check_unload($sformatf("load %0d", load), load - 1);
      end
      peek_cells();
      check_state($sformatf("load %0d", load), load);
      $display("LOAD %0d mismatches %0d", load, mismatches - phase_start);
    end

    // Capture: resets pulsed with every clock low
    phase_start = mismatches;
    #(HALF_PERIOD);
    scan_en = 1'b0;
    #(HALF_PERIOD);
    core_rst_n = 1'b0;
    bus_rst_n = 1'b0;
    #(2 * HALF_PERIOD);
    core_rst_n = 1'b1;
    bus_rst_n = 1'b1;
    #(HALF_PERIOD);
    peek_cells();
    check_state("capture", loads);
    scan_en = 1'b1;
    #(HALF_PERIOD);
    reset_cells = 0;
    for (int chain = 0; chain < chains; chain++) begin
      for (int position = 1; position <= chain_length[chain]; position++) begin
        if (expected[loads * (cells + 1) + position][chain] !== expected[(loads - 1) * (cells + 1) + position][chain]) begin
          reset_cells++;
        end
      end
    end
    $display("CAPTURE reset_cells %0d mismatches %0d", reset_cells, mismatches - phase_start);

    // Unload after the capture
    phase_start = mismatches;
    unload_first = scan_out;
    for (int step = 0; step < load_steps; step++) begin
      tck_cycle(1'b0, 1'b0, '0);
      samples[step] = scan_out;
    end
    check_unload("unload", loads);
    $display("UNLOAD mismatches %0d", mismatches - phase_start);

    // Test mode must outlast the reset pulse
    #(HALF_PERIOD);
    scan_en = 1'b0;
    #(HALF_PERIOD);
    tap_scan(1'b0, 1, 32'd1, captured);
    $display("TAP SCAN_CTRL after capture %b", captured[0]);
    if (captured[0] !== 1'b1) begin
      report("SCAN_CTRL reads 0 after the reset capture");
    end

    $display("RESULT chains %0d cells %0d mismatches %0d", chains, chain_length.sum(), mismatches);
    $finish;
  end

endmodule
