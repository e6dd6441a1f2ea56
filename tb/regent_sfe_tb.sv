`timescale 1ns/1ps

// Case folder, relative to the root where the bench runs
`ifndef CASE_DIRECTORY
`define CASE_DIRECTORY "tests/cases"
`endif

module regent_sfe_tb;

  localparam real BUS_PERIOD = 10.0;
  localparam real TCK_PERIOD = 40.0;

  localparam int CASE_BEATS = 40960;
  localparam int CASE_RESULT_BEATS = 2048;
  localparam int RESULT_BEATS = 11;

  // Codes that the sender carries with a header beat
  localparam int NO_RESULT = -1;
  localparam int NO_FIT = 32'h4000_0000;   // OR'ed with the expected status

  localparam logic [7:0] TYPE_NULL = 8'h00;
  localparam logic [7:0] TYPE_SPECTRUM = 8'h51;
  localparam logic [7:0] TYPE_REFERENCE = 8'hC1;
  localparam logic [7:0] TYPE_GRAM = 8'hC2;
  localparam logic [7:0] TYPE_PARAMS = 8'hC3;

  localparam logic [7:0] STATUS_INVALID = 8'h02;
  localparam logic [7:0] STATUS_SET_B = 8'h04;
  localparam logic [7:0] STATUS_PACKET_ERROR = 8'h10;

  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_SCAN_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1001;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  // The expected IDCODE is the bench's own value, not the RTL's constant.
  // EXPECTED_IDCODE is defined once, in design.json's bench defines, which
  // sign-off passes to this bench and scripts/xsim.py and scripts/bist_sim.py
  // pass to theirs; a mask revision edits that definition and no bench.
  // Without it the bench does not compile.
  localparam logic [31:0] IDCODE = `EXPECTED_IDCODE;
  localparam int STATUS_BITS = 141;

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
  logic res_tready = 1'b0;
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

  // RUN CONTROL
  string test_name;
  int seed;
  real core_period;
  longint core_cycle = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (test %s, %0t, core cycle %0d)", message, test_name, $realtime, core_cycle);
    $finish;
  endtask

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom_range(0, high - low));
  endfunction

  // CLOCKS
  real core_high;
  real core_low;
  real bus_phase;
  real tck_phase;
  bit core_clock_on = 1'b1;     // a stopped clock stays low
  bit bus_clock_on = 1'b1;
  bit tck_on = 1'b1;
  bit shift_mode = 1'b0;        // scan_en is 1 in test mode, every register runs on tck

  // OUTPUT TIMING
  // Every port output must change only at the clock edge that launches it.
  // The bench drives every input at the opposite edge, so a path from an
  // input or an asynchronous reset to an output shows up here as well.
  realtime core_edge_time = -1.0;
  realtime bus_edge_time = -1.0;
  realtime tck_rise_time = -1.0;
  realtime tck_fall_time = -1.0;
  realtime trst_fall_time = -1.0;
  bit edge_checks = 1'b0;

  always @(posedge core_clk) core_edge_time = $realtime;
  always @(posedge bus_clk) bus_edge_time = $realtime;
  always @(posedge tck) tck_rise_time = $realtime;
  always @(negedge tck) tck_fall_time = $realtime;
  always @(negedge trst_n) trst_fall_time = $realtime;

  always @(spec_tready or res_tvalid or res_tlast or res_tdata)
    if (edge_checks && $realtime != core_edge_time && !(shift_mode && $realtime == tck_rise_time))
      fail("a core_clk output changed away from a core_clk edge");

  int shift_bus_changes = 0;

  always @(evt_out)
    if (shift_mode) shift_bus_changes++;

  // In shift the bus stages take the rising edge of tck through the bus clock mux
  always @(evt_out)
    if (edge_checks && shift_mode && $realtime != tck_rise_time)
      fail("evt_out changed away from a rising tck edge in shift");
    else if (edge_checks && !shift_mode && $realtime != bus_edge_time)
      fail("evt_out changed away from a bus_clk edge");

  always @(tdo or tdo_en)
    if (edge_checks && $realtime != tck_fall_time && $realtime != trst_fall_time)
      fail("tdo or tdo_en changed away from a falling tck edge");

  always @(scan_out)
    if (edge_checks && $realtime != core_edge_time && $realtime != bus_edge_time
        && $realtime != tck_rise_time && $realtime != tck_fall_time && $realtime != trst_fall_time)
      fail("scan_out changed away from a clock edge");

  // CORE RESET AT THE PORTS
  int core_low_edges = 0;       // edges since core_rst_n fell, a1 is 1
  int core_high_edges = 1000;   // edges since core_rst_n rose, r1 is 1
  bit reset_checks = 1'b1;      // off for a reset in test mode, which bypasses the synchronizers
  bit monitor_on = 1'b0;

  // EXPECTED RESULTS
  logic [32:0] expect_queue[$];
  longint result_start_cycles[$];
  int result_beat = 0;
  longint results_seen = 0;
  bit result_held = 1'b0;
  logic [32:0] result_held_beat;
  logic [32:0] received_beats[$];

  // CASE DATA
  logic [32:0] case_in [0:CASE_BEATS-1];
  logic [32:0] case_out [0:CASE_RESULT_BEATS-1];
  logic [31:0] case_meta [0:4];
  string case_name;
  int case_beats = 0;
  int case_results = 0;
  int case_cap = 0;
  int case_exempt = -1;
  int packet_first[$];
  int packet_result[$];
  int result_params[$];         // PARAMS packet in effect, -1 for none
  int result_epoch[$];          // REFERENCE and GRAM packets ahead

  task automatic expect_result(input int code, input logic [31:0] header);
    logic [7:0] status;
    if (code == NO_RESULT) return;
    if (code >= NO_FIT) begin
      status = code[7:0];
      expect_queue.push_back({1'b0, 8'hA1, status, header[15:0]});
      for (int beat = 1; beat < RESULT_BEATS - 1; beat++) expect_queue.push_back(33'h0);
      expect_queue.push_back({1'b1, 32'h0});
    end else begin
      for (int beat = 0; beat < RESULT_BEATS; beat++)
        expect_queue.push_back(case_out[code * RESULT_BEATS + beat]);
    end
  endtask

  // SPECTRUM STREAM SENDER
  logic [32:0] send_beats[$];
  int send_codes[$];
  bit sender_stop = 1'b0;       // present no new header
  int gap_percent = 0;
  int gap_burst = 0;
  bit presenting = 1'b0;
  bit presented_first = 1'b0;
  bit next_first = 1'b1;
  logic [32:0] presented_beat;
  int presented_code = NO_RESULT;
  longint beats_taken = 0;
  longint headers_taken = 0;
  longint last_tlast_cycle = 0;
  int current_code = NO_RESULT;
  logic [7:0] current_type = TYPE_NULL;
  int current_beats = 0;
  int finished_result = -1;
  int params_behind_spectra = 0;  // PARAMS headers taken while a result ahead was still due
  int params_between_pixels = 0;

  always @(posedge core_clk)
    if (spec_tvalid && spec_tready) begin
      beats_taken++;
      if (presented_first) begin
        headers_taken++;
        if (presented_beat[31:24] == TYPE_PARAMS) begin
          if (expect_queue.size() > 0) params_behind_spectra++;
          else params_between_pixels++;
        end
        expect_result(presented_code, presented_beat[31:0]);
        current_code = presented_code;
        current_type = presented_beat[31:24];
        current_beats = 0;
      end
      current_beats++;
      if (presented_beat[32]) begin
        last_tlast_cycle = core_cycle;
        if (current_code >= 0 && current_code < NO_FIT) finished_result = current_code;
      end
      next_first = presented_beat[32];
      presenting = 1'b0;
    end

  always @(negedge core_clk)
    if (!presenting) begin
      if (gap_burst > 0) gap_burst--;
      else if (gap_percent > 0 && random_range(0, 99) < gap_percent) gap_burst = random_range(0, 3);
      if (send_beats.size() > 0 && !(next_first && sender_stop) && gap_burst == 0) begin
        presented_beat = send_beats.pop_front();
        presented_code = send_codes.pop_front();
        presented_first = next_first;
        presenting = 1'b1;
        spec_tvalid = 1'b1;
        spec_tdata = presented_beat[31:0];
        spec_tlast = presented_beat[32];
      end else begin
        spec_tvalid = 1'b0;
        spec_tdata = $urandom();
        spec_tlast = 1'($urandom_range(0, 1));
      end
    end

  function automatic bit sender_idle();
    return send_beats.size() == 0 && !presenting;
  endfunction

  // Keep only the rest of the packet in progress
  task automatic sender_cut(input bit keep_rest);
    bit in_packet;
    int keep;
    in_packet = presenting ? !presented_beat[32] : !next_first;
    keep = 0;
    if (in_packet && keep_rest) begin
      while (keep < send_beats.size() && !send_beats[keep][32]) keep++;
      if (keep < send_beats.size()) keep++;
    end
    while (send_beats.size() > keep) begin
      void'(send_beats.pop_back());
      void'(send_codes.pop_back());
    end
    for (int index = 0; index < send_codes.size(); index++) send_codes[index] = NO_RESULT;
  endtask

  // Stop before the next header and wait until no header is on offer
  task automatic sender_hold();
    sender_stop = 1'b1;
    while (presenting && presented_first) @(posedge core_clk);
  endtask

  // CASES
  task automatic load_case(input string name);
    int beat;
    int results;
    logic [7:0] kind;
    case_name = name;
    for (int index = 0; index < 5; index++) case_meta[index] = 'x;
    $readmemh({`CASE_DIRECTORY, "/", name, ".meta.hex"}, case_meta);
    $readmemh({`CASE_DIRECTORY, "/", name, ".in.hex"}, case_in);
    $readmemh({`CASE_DIRECTORY, "/", name, ".out.hex"}, case_out);
    if ($isunknown(case_meta[0]) || $isunknown(case_meta[4])) fail({"cannot read the case ", name});
    case_beats = int'(case_meta[0]);
    case_results = int'(case_meta[2]);
    case_cap = int'(case_meta[3]);
    case_exempt = case_meta[4] == 32'hFFFF_FFFF ? -1 : int'(case_meta[4]);
    if (case_beats > CASE_BEATS || int'(case_meta[1]) > CASE_RESULT_BEATS
        || int'(case_meta[1]) != case_results * RESULT_BEATS)
      fail({"case ", name, " does not fit the bench"});
    packet_first.delete();
    packet_result.delete();
    beat = 0;
    results = 0;
    while (beat < case_beats) begin
      packet_first.push_back(beat);
      kind = case_in[beat][31:24];
      if (kind == TYPE_SPECTRUM && packet_first.size() > 1) begin
        packet_result.push_back(results);
        results++;
      end else begin
        packet_result.push_back(NO_RESULT);
      end
      while (beat < case_beats && !case_in[beat][32]) beat++;
      beat++;
    end
    if (results != case_results) fail({"case ", name, ": spectra and results disagree"});
    find_settings();
  endtask

  function automatic int packet_count();
    return packet_first.size();
  endfunction

  function automatic int packet_length(input int packet);
    return packet + 1 < packet_first.size() ? packet_first[packet + 1] - packet_first[packet]
                                            : case_beats - packet_first[packet];
  endfunction

  function automatic logic [7:0] packet_type(input int packet);
    return case_in[packet_first[packet]][31:24];
  endfunction

  function automatic int find_packet(input logic [7:0] kind, input int nth);
    int seen;
    seen = 0;
    for (int packet = 1; packet < packet_first.size(); packet++)
      if (packet_type(packet) == kind) begin
        if (seen == nth) return packet;
        seen++;
      end
    return -1;
  endfunction

  // Packet whose result has the given index
  function automatic int result_packet(input int result);
    for (int packet = 0; packet < packet_result.size(); packet++)
      if (packet_result[packet] == result) return packet;
    return -1;
  endfunction

  // Configuration of each result, as the packets ahead of its spectrum left it
  task automatic find_settings();
    int params;
    int epoch;
    logic [7:0] kind;
    result_params.delete();
    result_epoch.delete();
    params = -1;
    epoch = 0;
    for (int packet = 1; packet < packet_count(); packet++) begin
      kind = packet_type(packet);
      if (packet_result[packet] != NO_RESULT) begin
        result_params.push_back(params);
        result_epoch.push_back(epoch);
      end else if (kind == TYPE_PARAMS) begin
        params = packet_length(packet) == 11 ? packet : -1;
      end else if (kind == TYPE_REFERENCE || kind == TYPE_GRAM) begin
        epoch++;
      end
    end
  endtask

  // PARAMS beat 8: [7:0] cap, [8] fixed-point stop enable, [31:16] threshold
  function automatic logic [31:0] result_limits(input int result);
    return case_in[packet_first[result_params[result]] + 9][31:0];
  endfunction

  task automatic queue_packet(input int packet);
    int first;
    first = packet_first[packet];
    for (int beat = 0; beat < packet_length(packet); beat++) begin
      send_beats.push_back(case_in[first + beat]);
      send_codes.push_back(beat == 0 ? packet_result[packet] : NO_RESULT);
    end
  endtask

  task automatic queue_packets(input int first, input int last);
    for (int packet = first; packet <= last; packet++) queue_packet(packet);
  endtask

  task automatic queue_null();
    send_beats.push_back({1'b1, TYPE_NULL, 24'h0});
    send_codes.push_back(NO_RESULT);
  endtask

  // A spectrum of the case under a new tag, whose result carries no fit
  task automatic queue_spectrum_no_fit(input logic [15:0] tag, input logic [7:0] status);
    int packet;
    packet = find_packet(TYPE_SPECTRUM, 0);
    queue_packet(packet);
    send_beats[send_beats.size() - packet_length(packet)][15:0] = tag;
    send_codes[send_codes.size() - packet_length(packet)] = NO_FIT | int'(status);
  endtask

  // RESULT MONITOR
  // The result stream is sampled at the rising edge, before the block's
  // registers update.
  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) core_low_edges++;
    else core_high_edges++;

    if (reset_checks && ((!core_rst_n && core_low_edges >= 4) || (core_rst_n && core_high_edges <= 3))) begin
      if (spec_tready !== 1'b0) fail("spec_tready is open while the core is in reset");
      if (res_tvalid !== 1'b0 || res_tlast !== 1'b0 || res_tdata !== 32'h0)
        fail("the result stream is not 0 while the core is in reset");
    end

    // Beats at edges a1 to a3 still belong to the packet that the reset cuts
    if (!monitor_on || (!core_rst_n && core_low_edges > 3)) begin
      result_held = 1'b0;
    end else begin
      if (result_held && (res_tvalid !== 1'b1 || {res_tlast, res_tdata} !== result_held_beat))
        fail($sformatf("res_* changed while stalled: held %09h, now valid %b beat %09h",
                       result_held_beat, res_tvalid, {res_tlast, res_tdata}));
      if ($isunknown(res_tvalid)) fail("res_tvalid is unknown");
      result_held = res_tvalid && !res_tready;
      result_held_beat = {res_tlast, res_tdata};
      if (res_tvalid && res_tready) begin
        if (result_beat == 0) result_start_cycles.push_back(core_cycle);
        if (expect_queue.size() == 0)
          fail($sformatf("unexpected result beat %09h", {res_tlast, res_tdata}));
        else if ({res_tlast, res_tdata} !== expect_queue[0])
          fail($sformatf("result %0d beat %0d: expected %09h, got %09h", results_seen, result_beat,
                         expect_queue[0], {res_tlast, res_tdata}));
        void'(expect_queue.pop_front());
        received_beats.push_back({res_tlast, res_tdata});
        if (res_tlast) begin
          result_beat = 0;
          results_seen++;
        end else begin
          result_beat++;
        end
      end
    end
  end

  always @(negedge core_rst_n) core_low_edges = 0;

  // Results not sent are lost with the reset, and a cut packet ends without tlast
  always @(posedge core_rst_n) begin
    core_high_edges = 0;
    expect_queue.delete();
    result_beat = 0;
    result_held = 1'b0;
    monitor_on = 1'b1;
  end

  // RESULT BACKPRESSURE
  int ready_percent = 100;
  int ready_stall = 0;

  always @(negedge core_clk) begin
    if (ready_stall > 0) begin
      ready_stall--;
      res_tready = 1'b0;
    end else if (ready_percent >= 100) begin
      res_tready = 1'b1;
    end else begin
      if (random_range(0, 999) < 3) ready_stall = random_range(20, 400);
      res_tready = random_range(0, 99) < ready_percent;
    end
  end

  // EVENT BUS
  // A word at evt_in at edge n is taken by the east neighbour at edge n + 3.
  // A reset drops the words at edges a1 to r2 and drives zero in their place.
  bit bus_traffic = 1'b1;
  longint bus_edge = 0;
  longint bus_check_edge = 4;   // first edge whose word is checked
  longint bus_words_checked = 0;
  longint drop_first [0:1] = '{1, 64'h7FFF_FFFF_FFFF_FFFF};
  longint drop_last [0:1] = '{64'h7FFF_FFFF_FFFF_FFFF, 0};
  logic [71:0] bus_history [0:7];

  function automatic bit word_dropped(input longint edge_index);
    for (int episode = 0; episode < 2; episode++)
      if (edge_index >= drop_first[episode] && edge_index <= drop_last[episode]) return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge bus_clk) begin
    logic [71:0] expected;
    bus_edge++;
    if (bus_edge >= bus_check_edge) begin
      expected = word_dropped(bus_edge - 3) ? 72'h0 : bus_history[(bus_edge - 3) % 8];
      if (evt_out !== expected)
        fail($sformatf("evt_out at bus edge %0d: expected %018h, got %018h", bus_edge, expected, evt_out));
      bus_words_checked++;
    end
    bus_history[bus_edge % 8] = evt_in;
  end

  always @(negedge bus_rst_n) begin
    drop_first[1] = drop_first[0];
    drop_last[1] = drop_last[0];
    drop_first[0] = bus_edge + 1;
    drop_last[0] = 64'h7FFF_FFFF_FFFF_FFFF;
  end

  always @(posedge bus_rst_n) drop_last[0] = bus_edge + 2;

  always @(negedge bus_clk)
    if (bus_traffic) evt_in = {8'($urandom()), $urandom(), $urandom()};

  always @(negedge tck)
    if (shift_mode) evt_in = {8'($urandom()), $urandom(), $urandom()};

  // TAP
  typedef enum int {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;
  bit expected_tdo_en = 1'b0;
  bit tap_checks = 1'b0;
  logic [3:0] current_ir = IR_IDCODE;
  bit request_level = 1'b0;
  longint update_cycle = 0;
  event update_event;

  function automatic tap_state_t tap_next(input tap_state_t state, input bit mode);
    case (state)
      TLR: return mode ? TLR : RTI;
      RTI: return mode ? SELECT_DR : RTI;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RTI;
      SELECT_IR: return mode ? TLR : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RTI;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n)
    if (!trst_n) tap_state <= TLR;
    else tap_state <= tap_next(tap_state, tms);

  always @(negedge tck or negedge trst_n)
    if (!trst_n) expected_tdo_en <= 1'b0;
    else expected_tdo_en <= tap_state == SHIFT_DR || tap_state == SHIFT_IR;

  always @(posedge tck)
    if (tap_checks && trst_n && tdo_en !== expected_tdo_en)
      fail($sformatf("tdo_en is %b in TAP state %s", tdo_en, tap_state.name()));

  always @(negedge tck) scan_in = 8'($urandom());

  task automatic tap_step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_idle(input int count);
    bit out;
    for (int index = 0; index < count; index++) tap_step(1'b0, 1'b0, out);
  endtask

  // From Run-Test/Idle to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code);
    bit out;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], out);
      captured[index] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (captured !== 4'b0101) fail($sformatf("instruction register captured %b, not 0101", captured));
    current_ir = code;
  endtask

  task automatic tap_dr(input int length, input logic [191:0] data, output logic [191:0] captured);
    bit out;
    captured = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data[index], out);
      captured[index] = out;
    end
    tap_step(1'b1, 1'b0, out);
    @(negedge tck);
    update_cycle = core_cycle;
    -> update_event;
    tms = 1'b0;
    tdi = 1'b0;
    @(posedge tck);
  endtask

  // DR scan through Exit1-DR, Pause-DR and Exit2-DR after bit pause_at,
  // with the given number of extra edges in Pause-DR
  task automatic tap_dr_paused(input int length, input int pause_at, input int pause_edges,
                               output logic [191:0] captured);
    bit out;
    captured = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1 || index == pause_at, 1'b0, out);
      captured[index] = out;
      if (index == pause_at && index != length - 1) begin
        tap_step(1'b0, 1'b0, out);
        repeat (pause_edges) tap_step(1'b0, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b0, 1'b0, out);
      end
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_select(input logic [3:0] code);
    if (current_ir !== code) tap_ir(code);
  endtask

  task automatic check_idcode(input string when);
    logic [191:0] captured;
    tap_dr(32, '0, captured);
    if (captured[31:0] !== IDCODE) fail($sformatf("IDCODE %08h, not %08h, %s", captured[31:0], IDCODE, when));
  endtask

  // TRST with TMS high, then back to Run-Test/Idle
  task automatic trst_pulse(input real length);
    tms = 1'b1;
    trst_n = 1'b0;
    #0.5;
    if (tdo !== 1'b0 || tdo_en !== 1'b0) fail("tdo or tdo_en is not 0 in TAP reset");
    #(length - 0.5);
    trst_n = 1'b1;
    current_ir = IR_IDCODE;
    request_level = 1'b0;
  endtask

  // IDCODE read from the first tck edge after trst_n rises, released at
  // an offset after a rising tck edge
  task automatic trst_then_idcode(input real release_after_rise);
    bit out;
    logic [31:0] captured;
    @(posedge tck);
    tms = 1'b1;
    trst_n = 1'b0;
    #0.5;
    if (tdo !== 1'b0 || tdo_en !== 1'b0) fail("tdo or tdo_en is not 0 in TAP reset");
    @(posedge tck);
    #(release_after_rise);
    trst_n = 1'b1;
    current_ir = IR_IDCODE;
    request_level = 1'b0;
    #1.0;
    tms = 1'b0;
    @(posedge tck);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int index = 0; index < 32; index++) begin
      tap_step(index == 31, 1'b0, out);
      captured[index] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (captured !== IDCODE)
      fail($sformatf("IDCODE %08h from the first tck edge after trst_n (released %.1f ns after tck rose)",
                     captured, release_after_rise));
  endtask

  // BIST THROUGH THE TAP
  task automatic bist_write(input bit level);
    logic [191:0] captured;
    tap_select(IR_BIST_CTRL);
    tap_dr(1, {191'b0, level}, captured);
    if (captured[0] !== request_level)
      fail($sformatf("BIST_CTRL captured %b, the request level is %b", captured[0], request_level));
    request_level = level;
  endtask

  task automatic bist_status(output logic [STATUS_BITS-1:0] status);
    logic [191:0] captured;
    tap_select(IR_BIST_STATUS);
    tap_dr(STATUS_BITS, '0, captured);
    status = captured[STATUS_BITS-1:0];
  endtask

  longint status_read_cycle = 0;

  task automatic bist_wait_done(input longint limit, output logic [STATUS_BITS-1:0] status);
    logic [191:0] captured;
    longint start;
    start = core_cycle;
    tap_select(IR_BIST_STATUS);
    do begin
      if (core_cycle - start > limit) fail("BIST did not report done");
      tap_dr(1, '0, captured);
    end while (captured[0] !== 1'b1);
    bist_status(status);
    status_read_cycle = core_cycle;
    // The same status again, paused once for an odd and once for an even
    // number of edges outside Shift-DR
    for (int pause_edges = 0; pause_edges < 2; pause_edges++) begin
      tap_dr_paused(STATUS_BITS, random_range(0, STATUS_BITS - 2), pause_edges, captured);
      if (captured[STATUS_BITS-1:0] !== status)
        fail($sformatf("BIST_STATUS read through Pause-DR (%0d extra edges) differs", pause_edges));
    end
  endtask

  task automatic check_bist_pass(input logic [STATUS_BITS-1:0] status);
    if (status[0] !== 1'b1) fail("BIST_STATUS done is not 1");
    for (int macro = 0; macro < 14; macro++) begin
      if (status[1 + macro] !== 1'b0) fail($sformatf("BIST reports macro %0d failed on clean models", macro));
      if (status[15 + 9 * macro +: 9] !== 9'h0)
        fail($sformatf("BIST reports address %0h for macro %0d without a failure", status[15 + 9 * macro +: 9],
                       macro));
    end
  endtask

  task automatic check_not_done(input string when);
    logic [STATUS_BITS-1:0] status;
    bist_status(status);
    if (status[0] !== 1'b0) fail({"BIST_STATUS done is 1 ", when});
  endtask

  // WAITS
  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_drained(input longint limit, input string what);
    longint start;
    start = core_cycle;
    while (!(sender_idle() && expect_queue.size() == 0)) begin
      if (core_cycle - start > limit)
        fail($sformatf("%s: %0d beats unsent, %0d result beats missing, %0d headers and %0d results so far", what,
                       send_beats.size() + (presenting ? 1 : 0), expect_queue.size(), headers_taken, results_seen));
      @(posedge core_clk);
    end
  endtask

  task automatic wait_results(input longint count, input longint limit, input string what);
    longint start;
    start = core_cycle;
    while (results_seen < count) begin
      if (core_cycle - start > limit) fail({what, ": results did not arrive"});
      @(posedge core_clk);
    end
  endtask

  // RESETS
  task automatic core_reset_cut(input bit keep_rest);
    sender_cut(keep_rest);
    presented_code = NO_RESULT;
  endtask

  // Core reset of the given length, asserted at a fraction of a cycle
  // after a rising edge. A reset that changes on a clock edge may be taken
  // at that edge or the next, so every reset here keeps clear of the edges. The sender either finishes the cut packet or
  // stops after the beat on offer, then restarts with a NULL packet in the
  // first cycle after release.
  task automatic core_reset(input real fraction, input int cycles, input bit keep_rest);
    @(posedge core_clk);
    #(fraction * core_period);
    core_rst_n = 1'b0;
    core_reset_cut(keep_rest);
    #(cycles * core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic check_ingest_opens(input string what);
    longint start;
    longint taken;
    start = core_cycle;
    taken = beats_taken;
    while (beats_taken == taken) begin
      if (core_cycle - start > 16) fail({what, ": spec_tready did not open after the core reset"});
      @(posedge core_clk);
    end
  endtask

  task automatic bus_reset(input real fraction, input int cycles);
    @(posedge bus_clk);
    #(fraction * BUS_PERIOD);
    bus_rst_n = 1'b0;
    #(cycles * BUS_PERIOD);
    bus_rst_n = 1'b1;
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    bus_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    fork
      begin
        repeat (6) @(posedge core_clk);
        #(0.3 * core_period);
        core_rst_n = 1'b1;
      end
      begin
        repeat (6) @(posedge bus_clk);
        #(0.4 * BUS_PERIOD);
        bus_rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge tck);
        #(0.3 * TCK_PERIOD);
        trst_n = 1'b1;
      end
    join
    tap_idle(1);
    edge_checks = 1'b1;
    tap_checks = 1'b1;
  endtask

  // TESTS
  function automatic longint watchdog_ns(input string name);
    case (name)
      "workload": return 2_000_000;
      "config": return 1_000_000;
      "backpressure": return 2_500_000;
      "event_bus": return 300_000;
      "tap": return 500_000;
      "bist": return 2_500_000;
      "resets": return 5_000_000;
      "bist_power": return 600_000;
      "fixed_point": return 3_000_000;
      default: return 1_000;
    endcase
  endfunction

  task automatic run_case(input string name, input longint limit);
    load_case(name);
    queue_packets(0, packet_count() - 1);
    wait_drained(limit, name);
  endtask

  task automatic wait_spectrum_received(input int result, input longint limit);
    longint start;
    start = core_cycle;
    while (finished_result < result) begin
      if (core_cycle - start > limit) fail($sformatf("spectrum %0d of %s was not taken", result, case_name));
      @(posedge core_clk);
    end
  endtask

  // Core reset with the sender idle, so that a case can start from the reset state
  task automatic core_reset_idle();
    wait_drained(400000, "before a core reset");
    core_reset(0.5, 6, 1'b0);
  endtask

  // WORKLOAD
  // Pixel intervals are counted between the first beats of consecutive
  // result packets. The result stream never stalls and the input never
  // starves.
  task automatic test_workload();
    longint pixel_cycles;
    longint interval;
    longint steady[0:1];
    int caps[0:1];
    int last_result;
    longint difference;
    longint iteration_cycles;
    int case_exempt_high;

    gap_percent = 0;
    ready_percent = 100;
    pixel_cycles = 0;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass > 0) core_reset_idle();
      load_case(pass == 0 ? "workload_cap96" : "workload_cap64");
      caps[pass] = case_cap;
      last_result = pass == 0 ? case_results - 1 : 4;
      if (case_cap == 0 || (pass == 0 && case_exempt <= 1)) fail({"case ", case_name, " is not a workload case"});
      result_start_cycles.delete();
      queue_packets(0, result_packet(last_result));
      wait_drained(200000, case_name);
      for (int result = 1; result <= last_result; result++) begin
        interval = result_start_cycles[result] - result_start_cycles[result - 1];
        $display("cap %0d, result %0d, interval %0d core cycles", case_cap, result, interval);
        if (pass == 0 && result != case_exempt && interval > pixel_cycles) pixel_cycles = interval;
        if (result != case_exempt && interval != 1089 + 44 * case_cap)
          fail($sformatf("pixel interval %0d at cap %0d, not 1089 + 44 cap", interval, case_cap));
      end
      steady[pass] = result_start_cycles[last_result] - result_start_cycles[last_result - 1];
      if (pass == 0) case_exempt_high = case_exempt;
    end

    difference = steady[0] - steady[1];
    iteration_cycles = (difference + (caps[0] - caps[1]) - 1) / (caps[0] - caps[1]);
    $display("steady intervals %0d at cap %0d and %0d at cap %0d, reference reload before result %0d of cap %0d",
             steady[0], caps[0], steady[1], caps[1], case_exempt_high, caps[0]);
    $display("FIGURE pixel_cycles %0d", pixel_cycles);
    $display("FIGURE iteration_cycles %0d", iteration_cycles);
    if (difference % (caps[0] - caps[1]) != 0)
      $display("note: interval difference %0d is not a multiple of %0d, iteration_cycles rounded up", difference,
               caps[0] - caps[1]);
    if (pixel_cycles > 6000) fail($sformatf("pixel_cycles %0d is over 6000", pixel_cycles));
    if (iteration_cycles > 44) fail($sformatf("iteration_cycles %0d is over 44", iteration_cycles));
  endtask

  // CONFIGURATION
  // Configuration headers that carry tlast leave their item invalid, and a
  // GRAM header alone still hands over its set.
  task automatic queue_cut_headers(input logic [15:0] tag);
    logic [7:0] set_bit;
    set_bit = case_out[(case_results - 1) * RESULT_BEATS][23:16] & STATUS_SET_B;
    send_beats.push_back({1'b1, TYPE_GRAM, 24'h0});
    send_codes.push_back(NO_RESULT);
    set_bit ^= STATUS_SET_B;
    queue_spectrum_no_fit(tag, STATUS_INVALID | set_bit);
    queue_packet(find_packet(TYPE_GRAM, 0));
    set_bit ^= STATUS_SET_B;
    send_beats.push_back({1'b1, TYPE_PARAMS, 24'h0});
    send_codes.push_back(NO_RESULT);
    queue_spectrum_no_fit(tag + 1, STATUS_INVALID | set_bit);
    queue_packet(find_packet(TYPE_PARAMS, 0));
    send_beats.push_back({1'b1, TYPE_REFERENCE, 24'h0});
    send_codes.push_back(NO_RESULT);
    queue_spectrum_no_fit(tag + 2, STATUS_INVALID | set_bit);
  endtask

  task automatic test_config();
    run_case("gram_swap", 150000);
    queue_cut_headers(16'hD000);
    wait_drained(20000, "configuration headers with tlast");
    core_reset_idle();
    run_case("malformed", 150000);
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    gap_percent = 30;
    ready_percent = 55;
    fork
      begin
        // A long stall fills both spectrum buffers and stops ingest
        wait_cycles(3000);
        ready_stall = 20000;
      end
    join_none
    run_case("early_stop", 300000);
    core_reset_idle();
    gap_percent = 10;
    ready_percent = 80;
    run_case("arithmetic", 300000);
  endtask

  // FIXED-POINT STOP
  // Every result of the case is checked against the stop rule of the PARAMS
  // packet ahead of it, and against each result of the same spectrum and
  // configuration that differs only in the enable.
  function automatic logic [31:0] received_word(input int result, input int beat);
    return received_beats[result * RESULT_BEATS + beat][31:0];
  endfunction

  function automatic bit same_but_enable(input int result, input int other);
    int first;
    int other_first;
    logic [31:0] limits;
    logic [31:0] other_limits;
    logic [31:0] mask;
    if (result_params[other] < 0 || result_epoch[other] != result_epoch[result]) return 1'b0;
    limits = result_limits(result);
    other_limits = result_limits(other);
    if (!limits[8] || other_limits[8]) return 1'b0;
    if (packet_length(result_packet(result)) != 129 || packet_length(result_packet(other)) != 129) return 1'b0;
    first = packet_first[result_params[result]];
    other_first = packet_first[result_params[other]];
    for (int beat = 1; beat <= 10; beat++) begin
      mask = beat == 9 ? 32'hFFFF_FEFF : 32'hFFFF_FFFF;
      if ((case_in[first + beat][31:0] & mask) != (case_in[other_first + beat][31:0] & mask)) return 1'b0;
    end
    first = packet_first[result_packet(result)];
    other_first = packet_first[result_packet(other)];
    for (int beat = 1; beat < 129; beat++)
      if (case_in[first + beat] != case_in[other_first + beat]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_stop_rule(input int least_pairs);
    logic [31:0] limits;
    logic [7:0] status;
    logic [7:0] other_status;
    int cap;
    int count;
    int other_count;
    int pairs;
    int earlier;
    int shift;

    if (received_beats.size() != case_results * RESULT_BEATS)
      fail($sformatf("%s: %0d result beats received, not %0d", case_name, received_beats.size(),
                     case_results * RESULT_BEATS));
    pairs = 0;
    earlier = 0;
    for (int result = 0; result < case_results; result++) begin
      status = received_word(result, 0)[23:16];
      if (result_params[result] < 0 || (status & (STATUS_INVALID | STATUS_PACKET_ERROR)) != 0) continue;
      limits = result_limits(result);
      cap = limits[7:0] == 8'd0 ? 1 : int'(limits[7:0]);
      count = int'(received_word(result, 10)[7:0]);
      if (count < 1 || count > cap)
        fail($sformatf("%s result %0d: iteration count %0d at cap %0d", case_name, result, count, cap));

      // Threshold 0 stops only at the cap or, with the enable, at a fixed point
      if (limits[31:16] == 16'd0 && !limits[8] && (count != cap || status[0]))
        fail($sformatf("%s result %0d: enable 0 and threshold 0, stopped after iteration %0d, converged %b, cap %0d",
                       case_name, result, count, status[0], cap));
      if (limits[31:16] == 16'd0 && limits[8] && count < cap && !status[0])
        fail($sformatf("%s result %0d: stopped after iteration %0d before cap %0d, not converged", case_name,
                       result, count, cap));

      for (int other = 0; other < case_results; other++)
        if (same_but_enable(result, other)) begin
          other_status = received_word(other, 0)[23:16];
          other_count = int'(received_word(other, 10)[7:0]);
          for (int beat = 1; beat < RESULT_BEATS; beat++) begin
            shift = beat == RESULT_BEATS - 1 ? 8 : 0;
            if (received_word(result, beat) >> shift != received_word(other, beat) >> shift)
              fail($sformatf("%s result %0d, enable 1, differs from result %0d, enable 0, in beat %0d: %08h, %08h",
                             case_name, result, other, beat, received_word(result, beat), received_word(other, beat)));
          end
          if (status[7:1] != other_status[7:1] || count > other_count || (count < other_count && !status[0]))
            fail($sformatf("%s result %0d, enable 1, status %02h after %0d iterations, result %0d, enable 0, status %02h after %0d",
                           case_name, result, status, count, other, other_status, other_count));
          pairs++;
          if (count < other_count) earlier++;
        end
    end
    $display("%s: %0d pairs with and without the enable, %0d stopped earlier with it", case_name, pairs, earlier);
    if (pairs < least_pairs || earlier == 0)
      fail($sformatf("%s: %0d pairs, %0d stopped earlier, at least %0d pairs and one earlier stop expected", case_name,
                     pairs, earlier, least_pairs));
  endtask

  // PARAMS packets of the case, all of them or those that follow a spectrum
  function automatic int count_params(input bit after_spectrum);
    int count;
    count = 0;
    for (int packet = 1; packet < packet_count(); packet++)
      if (packet_type(packet) == TYPE_PARAMS && (!after_spectrum || packet_type(packet - 1) == TYPE_SPECTRUM)) count++;
    return count;
  endfunction

  task automatic start_pass(input string name);
    core_reset_idle();
    load_case(name);
    received_beats.delete();
    result_start_cycles.delete();
    params_behind_spectra = 0;
    params_between_pixels = 0;
  endtask

  // Back to back, a pixel that stops early frees the engine by 44 cycles an iteration
  task automatic check_intervals();
    longint interval;
    int count;
    int checked;
    checked = 0;
    for (int result = 1; result < case_results; result++)
      if (result_packet(result) == result_packet(result - 1) + 1) begin
        interval = result_start_cycles[result] - result_start_cycles[result - 1];
        count = int'(received_word(result, RESULT_BEATS - 1)[7:0]);
        $display("%s result %0d: %0d iterations, interval %0d core cycles", case_name, result, count, interval);
        if (interval != 1089 + 44 * count)
          fail($sformatf("%s result %0d: interval %0d after %0d iterations, not 1089 + 44 n", case_name, result,
                         interval, count));
        checked++;
      end
    if (checked == 0) fail({case_name, ": no two spectra back to back"});
  endtask

  task automatic test_fixed_point();
    int first_params;

    // Back to back, so every PARAMS packet after a spectrum arrives behind it
    gap_percent = 0;
    ready_percent = 100;
    start_pass("fixed_point");
    queue_packets(0, packet_count() - 1);
    wait_drained(200000, case_name);
    if (params_behind_spectra != count_params(1'b1))
      fail($sformatf("%0d PARAMS packets arrived behind spectra, not %0d", params_behind_spectra,
                     count_params(1'b1)));
    check_stop_rule(3);
    check_intervals();

    // Every PARAMS packet held until the results ahead are out, with gaps and stalls
    gap_percent = 20;
    ready_percent = 70;
    start_pass("fixed_point");
    first_params = find_packet(TYPE_PARAMS, 0);
    for (int packet = 0; packet < packet_count(); packet++) begin
      if (packet_type(packet) == TYPE_PARAMS && packet != first_params) wait_drained(200000, "before a PARAMS packet");
      queue_packet(packet);
    end
    wait_drained(200000, case_name);
    if (params_behind_spectra != 0 || params_between_pixels != count_params(1'b0))
      fail($sformatf("%0d PARAMS packets arrived behind spectra and %0d between pixels, not 0 and %0d",
                     params_behind_spectra, params_between_pixels, count_params(1'b0)));
    check_stop_rule(3);

    // Physical and random configurations, each spectrum with and without the enable
    gap_percent = 0;
    ready_percent = 100;
    start_pass("fixed_point_pairs");
    queue_packets(0, packet_count() - 1);
    wait_drained(300000, case_name);
    if (params_behind_spectra != count_params(1'b1))
      fail($sformatf("%0d PARAMS packets arrived behind spectra, not %0d", params_behind_spectra,
                     count_params(1'b1)));
    check_stop_rule(14);
  endtask

  // EVENT BUS
  task automatic test_event_bus();
    real fractions[0:4] = '{0.05, 0.3, 0.5, 0.75, 0.95};
    load_case("gram_swap");
    queue_packets(0, result_packet(2));
    for (int episode = 0; episode < 10; episode++) begin
      repeat (random_range(4, 120)) @(posedge bus_clk);
      bus_reset(fractions[episode % 5], episode < 5 ? 4 : random_range(4, 40));
      // first words after release
      repeat (random_range(0, 8)) @(posedge bus_clk);
    end
    bus_traffic = 1'b0;
    repeat (20) @(posedge bus_clk);
    bus_traffic = 1'b1;
    wait_drained(100000, "core traffic beside bus resets");
    if (bus_words_checked < 1000) fail("too few bus words were checked");
  endtask

  // TAP
  task automatic test_mode_core_reset();
    reset_checks = 1'b0;
    edge_checks = 1'b0;
    core_reset(0.5, 4, 1'b0);
    wait_cycles(4);
    edge_checks = 1'b1;
    reset_checks = 1'b1;
  endtask

  // SCAN SHIFT AND CAPTURE
  // Every clock stops low before scan_en changes, so the clock muxes switch
  // between two low inputs.
  task automatic stop_clocks();
    core_clock_on = 1'b0;
    bus_clock_on = 1'b0;
    tck_on = 1'b0;
    #(TCK_PERIOD);
  endtask

  task automatic start_clocks();
    core_clock_on = 1'b1;
    bus_clock_on = 1'b1;
    tck_on = 1'b1;
  endtask

  // A shift, then both resets held through a few edges of their clocks. A
  // scanned netlist shifts chain data through every register, tdo_en and the
  // result stream among them, so only the port timing is checked until the
  // resets have cleared it.
  task automatic scan_shift(input int edges);
    wait_drained(40000, "before a scan shift");
    monitor_on = 1'b0;
    reset_checks = 1'b0;
    tap_checks = 1'b0;
    bus_check_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    stop_clocks();
    shift_mode = 1'b1;
    scan_en = 1'b1;
    #(TCK_PERIOD / 4);
    tck_on = 1'b1;
    shift_bus_changes = 0;
    repeat (edges) @(posedge tck);
    stop_clocks();
    if (shift_bus_changes == 0) fail("evt_out did not move in a scan shift");
    $display("scan shift of %0d tck edges, evt_out changed %0d times", edges, shift_bus_changes);
    scan_en = 1'b0;
    #(TCK_PERIOD / 4);
    shift_mode = 1'b0;

    edge_checks = 1'b0;
    core_rst_n = 1'b0;
    bus_rst_n = 1'b0;
    #(TCK_PERIOD / 4);
    start_clocks();
    fork
      begin
        repeat (4) @(posedge core_clk);
        #(0.4 * core_period);
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge bus_clk);
        #(0.4 * BUS_PERIOD);
        bus_rst_n = 1'b1;
        bus_check_edge = bus_edge + 8;
      end
    join
    request_level = 1'b0;
    wait_cycles(4);
    edge_checks = 1'b1;
    reset_checks = 1'b1;
    tap_checks = 1'b1;
  endtask

  // A core reset in test mode while core_clk is stopped sets both stages of
  // the request synchronizer. A request raised before the clock returns is
  // then never seen low, so no run may start.
  task automatic request_after_stopped_reset(input logic [15:0] tag);
    wait_drained(40000, "before a core reset without core_clk");
    edge_checks = 1'b0;
    reset_checks = 1'b0;
    core_clock_on = 1'b0;
    #(TCK_PERIOD);
    core_rst_n = 1'b0;
    #(TCK_PERIOD);
    core_rst_n = 1'b1;
    request_level = 1'b0;
    bist_write(1'b1);
    core_clock_on = 1'b1;
    wait_cycles(4);
    edge_checks = 1'b1;
    reset_checks = 1'b1;
    queue_null();
    queue_spectrum_no_fit(tag, STATUS_INVALID);
    wait_drained(2000, "a request raised after a core reset without core_clk");
    check_not_done("after a request raised after a core reset without core_clk");
    bist_write(1'b0);
  endtask

  task automatic check_bypass(input string what);
    logic [191:0] pattern;
    logic [191:0] captured;
    pattern = {$urandom(), $urandom()};
    tap_dr(48, pattern, captured);
    if (captured[0] !== 1'b0 || captured[47:1] !== pattern[46:0])
      fail($sformatf("%s: no one-bit bypass, sent %012h, got %012h", what, pattern[47:0], captured[47:0]));
  endtask

  task automatic check_length(input logic [3:0] code, input int length);
    logic [191:0] pattern;
    logic [191:0] captured;
    tap_select(code);
    pattern = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    pattern[16 +: 32] = '0;
    tap_dr(length + 16, pattern, captured);
    if (captured[length +: 16] !== pattern[15:0])
      fail($sformatf("instruction %b does not select a %0d-bit register", code, length));
  endtask

  task automatic test_tap();
    logic [191:0] captured;
    bit out;
    real offsets[0:5] = '{2.0, 9.0, 18.0, 22.0, 30.0, 36.5};

    check_idcode("after power-up");
    foreach (offsets[index]) trst_then_idcode(offsets[index]);

    tap_ir(IR_BYPASS);
    check_bypass("BYPASS");
    for (int code = 0; code < 16; code++)
      if (!(code inside {4'b0010, 4'b1000, 4'b1001, 4'b1010})) begin
        tap_ir(4'(code));
        check_bypass($sformatf("unused code %b", 4'(code)));
      end
    tap_ir(IR_IDCODE);
    check_idcode("selected by its code");
    check_length(IR_IDCODE, 32);
    check_length(IR_BIST_STATUS, STATUS_BITS);
    check_length(IR_SCAN_CTRL, 1);
    check_length(IR_BIST_CTRL, 1);
    request_level = 1'b0;

    // Pause-DR in mid-shift
    tap_select(IR_IDCODE);
    for (int pause_edges = 0; pause_edges < 3; pause_edges++) begin
      tap_dr_paused(32, random_range(0, 30), pause_edges, captured);
      if (captured[31:0] !== IDCODE) fail("IDCODE through Pause-DR");
    end

    // Pause-IR in mid-shift, loading BYPASS
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b1, out);
    captured[0] = out;
    tap_step(1'b1, 1'b1, out);
    captured[1] = out;
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b1, out);
    captured[2] = out;
    tap_step(1'b1, 1'b1, out);
    captured[3] = out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (captured[3:0] !== 4'b0101) fail("instruction register through Pause-IR");
    current_ir = IR_BYPASS;
    check_bypass("BYPASS loaded through Pause-IR");

    // Capture-IR straight to Update-IR loads the captured 0101, an unused code
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    current_ir = 4'b0101;
    check_bypass("the captured code 0101");

    // Test-Logic-Reset by TMS alone selects IDCODE
    tap_ir(IR_BYPASS);
    for (int index = 0; index < 5; index++) tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    current_ir = IR_IDCODE;
    check_idcode("after five TMS ones");

    // SCAN_CTRL and BIST_CTRL capture their value, trst_n clears both
    tap_ir(IR_SCAN_CTRL);
    tap_dr(1, 192'h1, captured);
    if (captured[0] !== 1'b0) fail("test mode is not 0 after reset");
    tap_dr(1, 192'h1, captured);
    if (captured[0] !== 1'b1) fail("SCAN_CTRL does not capture test mode");
    trst_pulse(TCK_PERIOD);
    tap_idle(1);
    tap_ir(IR_SCAN_CTRL);
    tap_dr(1, 192'h0, captured);
    if (captured[0] !== 1'b0) fail("trst_n does not clear test mode");

    // With scan_en at 0 test mode leaves every clock on its own port, as in a capture
    tap_dr(1, 192'h1, captured);
    load_case("arithmetic");
    queue_packets(0, result_packet(2));
    wait_drained(40000, "traffic in test mode");

    // In test mode core_rst_n reaches every register with an asynchronous
    // reset at once, the engine's valid bits and the BIST request among them
    test_mode_core_reset();
    queue_null();
    queue_spectrum_no_fit(16'hE000, STATUS_INVALID);
    wait_drained(4000, "a core reset in test mode");
    bist_write(1'b1);
    test_mode_core_reset();
    tap_dr(1, 192'h0, captured);
    if (captured[0] !== 1'b0) fail("a core reset in test mode left the BIST request at 1");
    request_level = 1'b0;

    // Shift and capture with the resets, then traffic again
    scan_shift(random_range(40, 80));
    queue_null();
    queue_spectrum_no_fit(16'hE010, STATUS_INVALID);
    wait_drained(4000, "a scan shift and capture");
    request_after_stopped_reset(16'hE020);
    tap_ir(IR_SCAN_CTRL);
    tap_dr(1, 192'h0, captured);
    if (captured[0] !== 1'b1) fail("test mode did not hold through traffic and core resets");
    core_reset(0.3, 4, 1'b0);
    bus_reset(0.4, 4);

    // Capture-DR straight to Update-DR keeps the request level
    tap_select(IR_BIST_CTRL);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    bist_write(1'b1);
    tap_select(IR_BIST_CTRL);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    check_not_done("while a run is in progress");
    bist_write(1'b1);
    trst_pulse(TCK_PERIOD);
    tap_idle(1);
    bist_write(1'b0);
    check_not_done("after trst_n");

    // A core reset leaves the TAP alone
    tap_ir(IR_BYPASS);
    core_reset(0.6, 4, 1'b0);
    check_bypass("BYPASS across a core reset");
    bus_reset(0.2, 4);
    check_bypass("BYPASS across a bus reset");
    tap_ir(IR_IDCODE);
    check_idcode("at the end");
  endtask

  // BIST
  // Stop before the next header, request a run, finish the packet in
  // progress, and queue what the sender offers after the run. The request
  // is seen by the core within a few cycles of the update.
  task automatic request_bist(input int variant, input int last_result, input logic [15:0] tag);
    sender_hold();
    bist_write(1'b1);
    wait_cycles(8);
    sender_cut(1'b1);
    queue_after_bist(variant, last_result, tag);
    sender_stop = 1'b0;
  endtask

  // After BIST every item is invalid. Each variant leaves one item out
  // until a spectrum has shown the configuration invalid.
  task automatic queue_after_bist(input int variant, input int last_result, input logic [15:0] tag);
    int params;
    int reference;
    int gram;
    params = find_packet(TYPE_PARAMS, 0);
    reference = find_packet(TYPE_REFERENCE, 0);
    gram = find_packet(TYPE_GRAM, 0);
    queue_spectrum_no_fit(tag, STATUS_INVALID);
    queue_packet(0);
    case (variant % 3)
      0: begin
        queue_packet(params);
        queue_packet(gram);
        queue_spectrum_no_fit(tag + 1, STATUS_INVALID | STATUS_SET_B);
        queue_packet(reference);
      end
      1: begin
        queue_packet(reference);
        queue_packet(gram);
        queue_spectrum_no_fit(tag + 1, STATUS_INVALID | STATUS_SET_B);
        queue_packet(params);
      end
      default: begin
        queue_packet(params);
        queue_packet(reference);
        queue_spectrum_no_fit(tag + 1, STATUS_INVALID);
        queue_packet(gram);
      end
    endcase
    queue_packets(result_packet(0), result_packet(last_result));
  endtask

  task automatic test_bist();
    logic [STATUS_BITS-1:0] status;
    longint start;

    load_case("early_stop");
    if (find_packet(TYPE_PARAMS, 0) != 1 || find_packet(TYPE_REFERENCE, 0) != 2
        || find_packet(TYPE_GRAM, 0) != 3 || result_packet(0) != 4)
      fail("early_stop does not start with PARAMS, REFERENCE, GRAM and a spectrum");

    // Request in the correlation of a pixel, one spectrum waiting, run completes
    finished_result = -1;
    queue_packets(0, result_packet(3));
    wait_spectrum_received(0, 20000);
    wait_cycles(random_range(60, 300));
    request_bist(0, 2, 16'hB000);
    wait_cycles(random_range(100, 4000));
    bist_write(1'b1);
    bist_wait_done(80000, status);
    check_bist_pass(status);
    bist_write(1'b0);

    // Request with one spectrum in flight and one waiting, cancelled before the grant
    finished_result = -1;
    wait_spectrum_received(1, 60000);
    wait_cycles(10);
    sender_hold();
    bist_write(1'b1);
    bist_write(1'b0);
    sender_stop = 1'b0;
    wait_drained(80000, "after a cancelled request");
    queue_packets(result_packet(3), result_packet(4));

    // Request in the iterations, aborted by BIST_CTRL mid-run
    finished_result = -1;
    wait_spectrum_received(4, 20000);
    wait_cycles(random_range(600, 1300));
    request_bist(1, 1, 16'hB010);
    wait_cycles(6000 + random_range(0, 12000));
    check_not_done("during a run");
    bist_write(1'b0);
    check_not_done("after an abort");
    wait_drained(80000, "after an aborted run");

    // Request in the reconstruction, aborted by trst_n mid-run
    finished_result = -1;
    queue_packets(result_packet(4), result_packet(4));
    wait_spectrum_received(4, 20000);
    wait_cycles(random_range(1500, 1900));
    request_bist(2, 1, 16'hB020);
    wait_cycles(5000 + random_range(0, 12000));
    trst_pulse(TCK_PERIOD + 10.0 * random_range(0, 8));
    tap_idle(1);
    check_not_done("after trst_n in a run");
    wait_drained(80000, "after trst_n in a run");

    // Request in mid-reference-load, then a core reset alone in the run:
    // the run aborts and does not restart while the request stays high
    core_reset_idle();
    queue_packets(0, result_packet(1));
    start = core_cycle;
    while (!(current_type == TYPE_REFERENCE && current_beats >= 1000)) begin
      if (core_cycle - start > 20000) fail("the reference packet was not taken");
      @(posedge core_clk);
    end
    request_bist(0, 1, 16'hB030);
    wait_cycles(4000 + random_range(0, 15000));
    core_reset(0.1 * random_range(1, 9), 4, 1'($urandom_range(0, 1)));
    queue_packets(0, result_packet(1));
    wait_drained(60000, "after a core reset in a run");
    check_not_done("after a core reset in a run");
    bist_write(1'b0);
    start = core_cycle;
    bist_write(1'b1);
    bist_wait_done(50000, status);
    check_bist_pass(status);
    $display("diagnosis took %0d core cycles", status_read_cycle - start);
    bist_write(1'b0);
    sender_cut(1'b0);
    queue_after_bist(2, 0, 16'hB040);
    wait_drained(60000, "after the last run");

    // Two runs with inverted words at complementary addresses, so that every
    // address bit of every geometry is reported once at 0 and once at 1
    bist_fault_run(3, 9'h155, 2, 6'h2D, 1, 8'hD6);
    bist_fault_run(4, 9'h0AA, 1, 6'h12, 0, 8'h29);
    sender_cut(1'b0);
    queue_after_bist(0, 0, 16'hB050);
    wait_drained(60000, "after runs with inverted words");
  endtask

  // BIST WITH INVERTED WORDS
  // The SRAM models invert one stored word when asked (tb/sram_fault_models.sv).
  // Each word is inverted while its March is in an element that reads it
  // later, away from the word that the March is at. The Gram word is inverted
  // in background 5, after a March that skipped backgrounds or down elements
  // would have finished. Cycles count from the BIST_CTRL update.
  localparam longint GRAM_FLIP_CYCLES = 3600;          // background 5, element 3, near word 29
  localparam longint SPECTRUM_FLIP_CYCLES = 8000;      // background 3, element 1, near word 26
  localparam longint REFERENCE_FLIP_CYCLES = 12240;    // background 2, element 2, near word 226

  task automatic flip_word(input int geometry, input int macro, input int address, input int bit_index);
    int unsigned flips;
    @(negedge core_clk);
    flips = sram_fault::flips[geometry];
    sram_fault::request_macros[geometry] = 8'(1 << macro);
    sram_fault::request_address[geometry] = address;
    sram_fault::request_pattern[geometry] = 64'(1) << bit_index;
    sram_fault::request_number[geometry]++;
    wait_cycles(2);
    if (sram_fault::flips[geometry] != flips + 1)
      fail($sformatf("the SRAM model of geometry %0d macro %0d inverted %0d words, not 1", geometry, macro,
                     sram_fault::flips[geometry] - flips));
  endtask

  task automatic bist_fault_run(input int reference, input int reference_address, input int gram,
                                input int gram_address, input int spectrum, input int spectrum_address);
    logic [STATUS_BITS-1:0] status;
    logic [STATUS_BITS-1:0] expected;
    longint start;
    int fail_macros[3];
    int fail_addresses[3];

    fail_macros = '{reference, 8 + gram, 12 + spectrum};
    fail_addresses = '{reference_address, gram_address, spectrum_address};
    expected = '0;
    expected[0] = 1'b1;
    foreach (fail_macros[index]) begin
      expected[1 + fail_macros[index]] = 1'b1;
      expected[15 + 9 * fail_macros[index] +: 9] = 9'(fail_addresses[index]);
    end

    bist_write(1'b1);
    start = update_cycle;
    fork
      begin
        while (core_cycle < start + GRAM_FLIP_CYCLES) @(posedge core_clk);
        flip_word(sram_fault::GRAM, gram, gram_address, 37);
        while (core_cycle < start + SPECTRUM_FLIP_CYCLES) @(posedge core_clk);
        flip_word(sram_fault::SPECTRUM, spectrum, spectrum_address, 6);
        while (core_cycle < start + REFERENCE_FLIP_CYCLES) @(posedge core_clk);
        flip_word(sram_fault::REFERENCE, reference, reference_address, 11);
      end
      bist_wait_done(50000, status);
    join

    if (status !== expected) begin
      for (int macro = 0; macro < 14; macro++)
        if (status[1 + macro] !== expected[1 + macro] || status[15 + 9 * macro +: 9] !== expected[15 + 9 * macro +: 9])
          $display("macro %0d: fail %b at address %0h, expected fail %b at address %0h", macro, status[1 + macro],
                   status[15 + 9 * macro +: 9], expected[1 + macro], expected[15 + 9 * macro +: 9]);
      fail("BIST_STATUS does not report the inverted words");
    end
    bist_write(1'b0);
  endtask

  // PEAK POWER: all-macro BIST with the bus at full random traffic
  task automatic test_bist_power();
    logic [STATUS_BITS-1:0] status;
    longint start;
    load_case("early_stop");
    queue_null();
    wait_drained(100, "the NULL packet after power-up");
    start = core_cycle;
    bist_write(1'b1);
    bist_wait_done(50000, status);
    check_bist_pass(status);
    $display("FIGURE diagnosis_cycles %0d", status_read_cycle - start);
    if (status_read_cycle - start > 50000) fail("the diagnosis took over 50,000 core cycles");
    bist_write(1'b0);
    queue_after_bist(0, 0, 16'hB100);
    wait_drained(40000, "after BIST");
  endtask

  // RESETS
  task automatic test_resets();
    real fractions[0:4] = '{0.03, 0.3, 0.55, 0.8, 0.97};
    logic [191:0] captured;
    logic [STATUS_BITS-1:0] status;
    int last_packet;
    bit out;
    int kind;
    longint done_after;
    longint start;

    load_case("arithmetic");
    last_packet = result_packet(2);

    // A completed run first, so that every reset below follows one
    bist_write(1'b1);
    start = update_cycle;
    bist_wait_done(50000, status);
    check_bist_pass(status);
    done_after = core_cycle - start;
    bist_write(1'b0);

    // Core reset alone, mid-packet, at several offsets and lengths
    for (int episode = 0; episode < 5; episode++) begin
      queue_packets(0, last_packet);
      wait_cycles(random_range(200, 3500));
      core_reset(fractions[episode], episode < 3 ? 4 : random_range(4, 12), 1'(episode % 2));
      queue_packets(0, last_packet);
      check_ingest_opens("core reset mid-traffic");
      wait_drained(40000, "after a core reset mid-traffic");
    end

    // Core reset between packets, sender idle
    core_reset(0.5, 4, 1'b0);
    queue_packets(0, last_packet);
    check_ingest_opens("core reset between packets");
    wait_drained(40000, "after a core reset between packets");

    // Bus reset alone mid-traffic
    core_reset_idle();
    queue_packets(0, last_packet);
    for (int episode = 0; episode < 5; episode++) begin
      wait_cycles(random_range(50, 600));
      bus_reset(fractions[episode], episode < 3 ? 4 : random_range(4, 30));
    end
    wait_drained(40000, "beside bus resets");

    // trst_n alone mid-traffic, cutting a scan
    core_reset_idle();
    queue_packets(0, last_packet);
    for (int episode = 0; episode < 3; episode++) begin
      wait_cycles(random_range(100, 900));
      tap_select(IR_IDCODE);
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      repeat (random_range(1, 20)) tap_step(1'b0, 1'b0, out);
      trst_then_idcode(fractions[episode] * TCK_PERIOD);
    end
    wait_drained(40000, "beside trst_n");

    // All three at their minimum length, from a random start
    for (int episode = 0; episode < 3; episode++) begin
      core_reset_idle();
      queue_packets(0, last_packet);
      wait_cycles(random_range(100, 3000));
      #(0.1 * random_range(0, 80));
      fork
        core_reset(0.1 * random_range(1, 9), 4, 1'($urandom_range(0, 1)));
        bus_reset(0.1 * random_range(1, 9), 4);
        begin
          #(0.1 * random_range(0, 80));
          trst_pulse(TCK_PERIOD);
        end
      join
      queue_packets(0, last_packet);
      check_ingest_opens("all resets together");
      tap_idle(1);
      check_idcode("after all resets together");
      wait_drained(40000, "after all resets together");
    end

    // Resets in each core cycle of the BIST request handshake
    core_reset_idle();
    tap_select(IR_BIST_CTRL);
    for (int offset = 0; offset < 15; offset++) begin
      kind = offset % 3;
      tap_select(IR_BIST_CTRL);
      fork
        bist_write(1'b1);
        begin
          @(update_event);
          repeat (offset) @(posedge core_clk);
          #(0.1 * random_range(1, 9) * core_period);
          reset_kind(kind);
        end
      join
      if (kind != 0) begin
        tap_idle(1);
        current_ir = IR_IDCODE;
        request_level = 1'b0;
      end
      queue_null();
      queue_spectrum_no_fit(16'hC000 + 16'(offset), STATUS_INVALID);
      wait_drained(2000, $sformatf("a reset %0d cycles into the BIST request", offset));
      check_not_done("after a reset in the request handshake");
      if (kind == 0) bist_write(1'b0);
    end

    // Resets around the end of a run and the done handshake
    // The status is polled every six tck cycles and done crosses in two,
    // so done rises in the core 10 to 45 core cycles before it is seen.
    for (int episode = 0; episode < 5; episode++) begin
      kind = episode % 3;
      bist_write(1'b1);
      start = update_cycle;
      while (core_cycle < start + done_after - 60 + 11 * episode) @(posedge core_clk);
      #(0.1 * random_range(1, 9) * core_period);
      reset_kind(kind);
      if (kind != 0) begin
        tap_idle(1);
        current_ir = IR_IDCODE;
        request_level = 1'b0;
      end
      queue_null();
      queue_spectrum_no_fit(16'hC100 + 16'(episode), STATUS_INVALID);
      wait_drained(2000, "a reset at the end of a run");
      check_not_done("after a reset at the end of a run");
      if (kind == 0) bist_write(1'b0);
    end
    bist_write(1'b1);
    bist_wait_done(50000, status);
    check_bist_pass(status);
    bist_write(1'b0);
  endtask

  // 0: core alone, 1: trst_n alone, 2: all three, each at its minimum length
  task automatic reset_kind(input int kind);
    case (kind)
      0: begin
        core_rst_n = 1'b0;
        core_reset_cut(1'b0);
        #(4 * core_period);
        core_rst_n = 1'b1;
      end
      1: trst_pulse(TCK_PERIOD);
      default: fork
        begin
          core_rst_n = 1'b0;
          core_reset_cut(1'b0);
          #(4 * core_period);
          core_rst_n = 1'b1;
        end
        bus_reset(0.1 * random_range(1, 9), 4);
        trst_pulse(TCK_PERIOD);
      join
    endcase
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "config": test_config();
      "backpressure": test_backpressure();
      "event_bus": test_event_bus();
      "tap": test_tap();
      "bist": test_bist();
      "bist_power": test_bist_power();
      "resets": test_resets();
      "fixed_point": test_fixed_point();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // MAIN
  initial begin
    longint limit_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.333;
    void'($urandom(seed));
    $display("test %s, seed %0d, core_clk period %.3f ns", test_name, seed, core_period);

    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low = core_period - core_high;
    bus_phase = 0.1 * random_range(1, 99);
    tck_phase = 0.1 * random_range(1, 399);
    fork
      forever begin
        core_clk = core_clock_on;
        #(core_high);
        core_clk = 1'b0;
        #(core_low);
      end
      begin
        #(bus_phase);
        forever begin
          bus_clk = bus_clock_on;
          #(BUS_PERIOD / 2);
          bus_clk = 1'b0;
          #(BUS_PERIOD / 2);
        end
      end
      begin
        #(tck_phase);
        forever begin
          tck = tck_on;
          #(TCK_PERIOD / 2);
          tck = 1'b0;
          #(TCK_PERIOD / 2);
        end
      end
    join_none

    limit_ns = watchdog_ns(test_name);
    fork
      begin
        #(limit_ns * 1.0ns);
        fail($sformatf("watchdog after %0d ns", limit_ns));
      end
    join_none

    power_up();
    run_test(test_name);
    if (expect_queue.size() != 0) fail("results still expected at the end");
    $display("results %0d, bus words %0d", results_seen, bus_words_checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
