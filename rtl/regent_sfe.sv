// Regent-SFE spectral fitting engine: engine, streams, event bus, macros, TAP and memory BIST.
module regent_sfe (
  // spectrum stream
  input  logic [31:0] spec_tdata,
  input  logic        spec_tvalid,
  input  logic        spec_tlast,
  output logic        spec_tready,
  // result stream
  output logic [31:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  input  logic        res_tready,
  // event bus
  input  logic [71:0] evt_in,
  output logic [71:0] evt_out,
  // TAP
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,
  output logic        tdo_en,
  // scan
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,        // read once the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        bus_clk,
  input  logic        bus_rst_n
);

  // CLOCKS
  logic test_mode;
  logic scan_clock_select;
  logic core_clock;
  logic bus_clock;

  // The tester holds every clock low while scan_en changes, so the muxes switch without a glitch.
  assign scan_clock_select = test_mode && scan_en;

  sfe_clock_mux u_core_clock_mux (
    .clk0(core_clk),
    .clk1(tck),
    .select(scan_clock_select),
    .clk_out(core_clock)
  );

  sfe_clock_mux u_bus_clock_mux (
    .clk0(bus_clk),
    .clk1(tck),
    .select(scan_clock_select),
    .clk_out(bus_clock)
  );

  // RESETS
  logic core_port_rst_n;
  logic core_logic_rst_n;
  logic bus_port_rst_n;
  /* verilator lint_off UNUSEDSIGNAL */
  logic bus_logic_rst_n;             // the bus has port registers only
  /* verilator lint_on UNUSEDSIGNAL */

  sfe_reset_sync u_core_reset_sync (
    .clk(core_clock),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .port_rst_n(core_port_rst_n),
    .logic_rst_n(core_logic_rst_n)
  );

  sfe_reset_sync u_bus_reset_sync (
    .clk(bus_clock),
    .rst_n_in(bus_rst_n),
    .test_mode(test_mode),
    .port_rst_n(bus_port_rst_n),
    .logic_rst_n(bus_logic_rst_n)
  );

  // MACRO PINS
  logic [7:0]   ref_men;
  logic [7:0]   ref_wen;
  logic [7:0]   ref_ren;
  logic [71:0]  ref_addr;
  logic [127:0] ref_din;
  logic [127:0] ref_dout;
  logic [7:0]   ref_bist_en;
  logic [7:0]   ref_bist_men;
  logic [7:0]   ref_bist_wen;
  logic [7:0]   ref_bist_ren;
  logic [71:0]  ref_bist_addr;
  logic [127:0] ref_bist_din;
  logic [3:0]   gram_men;
  logic [3:0]   gram_wen;
  logic [3:0]   gram_ren;
  logic [23:0]  gram_addr;
  logic [255:0] gram_din;
  logic [255:0] gram_bm;
  logic [255:0] gram_dout;
  logic [3:0]   gram_bist_en;
  logic [3:0]   gram_bist_men;
  logic [3:0]   gram_bist_wen;
  logic [3:0]   gram_bist_ren;
  logic [23:0]  gram_bist_addr;
  logic [255:0] gram_bist_din;
  logic [1:0]   spec_men;
  logic [1:0]   spec_wen;
  logic [1:0]   spec_ren;
  logic [15:0]  spec_addr;
  logic [31:0]  spec_din;
  logic [31:0]  spec_dout;
  logic [1:0]   spec_bist_en;
  logic [1:0]   spec_bist_men;
  logic [1:0]   spec_bist_wen;
  logic [1:0]   spec_bist_ren;
  logic [15:0]  spec_bist_addr;
  logic [31:0]  spec_bist_din;

  // INGEST TO ENGINE
  logic         spec_wr_en;
  logic         spec_wr_buffer;
  logic [7:0]   spec_wr_addr;
  logic [15:0]  spec_wr_data;
  logic         ref_wr_en;
  logic [1:0]   ref_wr_pair;
  logic [8:0]   ref_wr_addr;
  logic [31:0]  ref_wr_data;
  logic         gram_wr_en;
  logic         gram_wr_set;
  logic         gram_wr_macro;
  logic [5:0]   gram_wr_addr;
  logic         gram_wr_half;
  logic [31:0]  gram_wr_data;
  logic         param_wr_en;
  logic [3:0]   param_wr_index;
  logic [31:0]  param_wr_data;
  logic [1:0]   buffer_full;
  logic [31:0]  buffer_tag;
  logic [1:0]   buffer_set;
  logic [1:0]   buffer_error;
  logic [1:0]   buffer_config_valid;
  logic [1:0]   buffer_release;
  logic         ingest_quiet;

  // ENGINE TO PACKER
  logic         result_load;
  logic [255:0] result_x;
  logic [39:0]  result_ssr;
  logic [7:0]   result_iterations;
  logic [7:0]   result_status;
  logic [15:0]  result_tag;
  logic         packer_busy;
  logic         engine_idle;

  // BIST CONTROL
  logic         bist_request;
  logic         bist_hold;
  logic         bist_active;
  logic         bist_clear;
  logic         bist_enable;
  logic         march_run;
  logic         status_clear;
  logic         bist_done;
  logic [2:0]   march_finished;
  logic [13:0]  bist_fail;
  logic [125:0] bist_address;

  // INGEST
  sfe_ingest u_ingest (
    .clk(core_clock),
    .rst_n(core_logic_rst_n),
    .port_rst_n(core_port_rst_n),
    .spec_tdata(spec_tdata),
    .spec_tvalid(spec_tvalid),
    .spec_tlast(spec_tlast),
    .spec_tready(spec_tready),
    .spec_wr_en(spec_wr_en),
    .spec_wr_buffer(spec_wr_buffer),
    .spec_wr_addr(spec_wr_addr),
    .spec_wr_data(spec_wr_data),
    .ref_wr_en(ref_wr_en),
    .ref_wr_pair(ref_wr_pair),
    .ref_wr_addr(ref_wr_addr),
    .ref_wr_data(ref_wr_data),
    .gram_wr_en(gram_wr_en),
    .gram_wr_set(gram_wr_set),
    .gram_wr_macro(gram_wr_macro),
    .gram_wr_addr(gram_wr_addr),
    .gram_wr_half(gram_wr_half),
    .gram_wr_data(gram_wr_data),
    .param_wr_en(param_wr_en),
    .param_wr_index(param_wr_index),
    .param_wr_data(param_wr_data),
    .buffer_full(buffer_full),
    .buffer_tag(buffer_tag),
    .buffer_set(buffer_set),
    .buffer_error(buffer_error),
    .buffer_config_valid(buffer_config_valid),
    .buffer_release(buffer_release),
    .bist_hold(bist_hold),
    .bist_clear(bist_clear),
    .ingest_quiet(ingest_quiet)
  );

  // ENGINE
  sfe_engine u_engine (
    .clk(core_clock),
    .rst_n(core_logic_rst_n),
    .test_enable(scan_en),
    .ref_men(ref_men),
    .ref_wen(ref_wen),
    .ref_ren(ref_ren),
    .ref_addr(ref_addr),
    .ref_din(ref_din),
    .ref_dout(ref_dout),
    .gram_men(gram_men),
    .gram_wen(gram_wen),
    .gram_ren(gram_ren),
    .gram_addr(gram_addr),
    .gram_din(gram_din),
    .gram_bm(gram_bm),
    .gram_dout(gram_dout),
    .spec_men(spec_men),
    .spec_wen(spec_wen),
    .spec_ren(spec_ren),
    .spec_addr(spec_addr),
    .spec_din(spec_din),
    .spec_dout(spec_dout),
    .spec_wr_en(spec_wr_en),
    .spec_wr_buffer(spec_wr_buffer),
    .spec_wr_addr(spec_wr_addr),
    .spec_wr_data(spec_wr_data),
    .ref_wr_en(ref_wr_en),
    .ref_wr_pair(ref_wr_pair),
    .ref_wr_addr(ref_wr_addr),
    .ref_wr_data(ref_wr_data),
    .gram_wr_en(gram_wr_en),
    .gram_wr_set(gram_wr_set),
    .gram_wr_macro(gram_wr_macro),
    .gram_wr_addr(gram_wr_addr),
    .gram_wr_half(gram_wr_half),
    .gram_wr_data(gram_wr_data),
    .param_wr_en(param_wr_en),
    .param_wr_index(param_wr_index),
    .param_wr_data(param_wr_data),
    .buffer_full(buffer_full),
    .buffer_tag(buffer_tag),
    .buffer_set(buffer_set),
    .buffer_error(buffer_error),
    .buffer_config_valid(buffer_config_valid),
    .buffer_release(buffer_release),
    .result_load(result_load),
    .result_x(result_x),
    .result_ssr(result_ssr),
    .result_iterations(result_iterations),
    .result_status(result_status),
    .result_tag(result_tag),
    .packer_busy(packer_busy),
    .bist_active(bist_active),
    .bist_clear(bist_clear),
    .engine_idle(engine_idle)
  );

  // PACKER
  sfe_packer u_packer (
    .clk(core_clock),
    .rst_n(core_logic_rst_n),
    .port_rst_n(core_port_rst_n),
    .result_load(result_load),
    .result_x(result_x),
    .result_ssr(result_ssr),
    .result_iterations(result_iterations),
    .result_status(result_status),
    .result_tag(result_tag),
    .packer_busy(packer_busy),
    .res_tdata(res_tdata),
    .res_tvalid(res_tvalid),
    .res_tlast(res_tlast),
    .res_tready(res_tready)
  );

  // EVENT BUS
  sfe_event_bus u_event_bus (
    .clk(bus_clock),
    .port_rst_n(bus_port_rst_n),
    .evt_in(evt_in),
    .evt_out(evt_out)
  );

  // REFERENCE BANKS
  sfe_sram_512x16 u_ref0 (
    .clk(core_clock),
    .fn_men(ref_men[0]),
    .fn_wen(ref_wen[0]),
    .fn_ren(ref_ren[0]),
    .fn_addr(ref_addr[8:0]),
    .fn_din(ref_din[15:0]),
    .bist_en(ref_bist_en[0]),
    .bist_men(ref_bist_men[0]),
    .bist_wen(ref_bist_wen[0]),
    .bist_ren(ref_bist_ren[0]),
    .bist_addr(ref_bist_addr[8:0]),
    .bist_din(ref_bist_din[15:0]),
    .dout_q(ref_dout[15:0])
  );

  sfe_sram_512x16 u_ref1 (
    .clk(core_clock),
    .fn_men(ref_men[1]),
    .fn_wen(ref_wen[1]),
    .fn_ren(ref_ren[1]),
    .fn_addr(ref_addr[17:9]),
    .fn_din(ref_din[31:16]),
    .bist_en(ref_bist_en[1]),
    .bist_men(ref_bist_men[1]),
    .bist_wen(ref_bist_wen[1]),
    .bist_ren(ref_bist_ren[1]),
    .bist_addr(ref_bist_addr[17:9]),
    .bist_din(ref_bist_din[31:16]),
    .dout_q(ref_dout[31:16])
  );

  sfe_sram_512x16 u_ref2 (
    .clk(core_clock),
    .fn_men(ref_men[2]),
    .fn_wen(ref_wen[2]),
    .fn_ren(ref_ren[2]),
    .fn_addr(ref_addr[26:18]),
    .fn_din(ref_din[47:32]),
    .bist_en(ref_bist_en[2]),
    .bist_men(ref_bist_men[2]),
    .bist_wen(ref_bist_wen[2]),
    .bist_ren(ref_bist_ren[2]),
    .bist_addr(ref_bist_addr[26:18]),
    .bist_din(ref_bist_din[47:32]),
    .dout_q(ref_dout[47:32])
  );

  sfe_sram_512x16 u_ref3 (
    .clk(core_clock),
    .fn_men(ref_men[3]),
    .fn_wen(ref_wen[3]),
    .fn_ren(ref_ren[3]),
    .fn_addr(ref_addr[35:27]),
    .fn_din(ref_din[63:48]),
    .bist_en(ref_bist_en[3]),
    .bist_men(ref_bist_men[3]),
    .bist_wen(ref_bist_wen[3]),
    .bist_ren(ref_bist_ren[3]),
    .bist_addr(ref_bist_addr[35:27]),
    .bist_din(ref_bist_din[63:48]),
    .dout_q(ref_dout[63:48])
  );

  sfe_sram_512x16 u_ref4 (
    .clk(core_clock),
    .fn_men(ref_men[4]),
    .fn_wen(ref_wen[4]),
    .fn_ren(ref_ren[4]),
    .fn_addr(ref_addr[44:36]),
    .fn_din(ref_din[79:64]),
    .bist_en(ref_bist_en[4]),
    .bist_men(ref_bist_men[4]),
    .bist_wen(ref_bist_wen[4]),
    .bist_ren(ref_bist_ren[4]),
    .bist_addr(ref_bist_addr[44:36]),
    .bist_din(ref_bist_din[79:64]),
    .dout_q(ref_dout[79:64])
  );

  sfe_sram_512x16 u_ref5 (
    .clk(core_clock),
    .fn_men(ref_men[5]),
    .fn_wen(ref_wen[5]),
    .fn_ren(ref_ren[5]),
    .fn_addr(ref_addr[53:45]),
    .fn_din(ref_din[95:80]),
    .bist_en(ref_bist_en[5]),
    .bist_men(ref_bist_men[5]),
    .bist_wen(ref_bist_wen[5]),
    .bist_ren(ref_bist_ren[5]),
    .bist_addr(ref_bist_addr[53:45]),
    .bist_din(ref_bist_din[95:80]),
    .dout_q(ref_dout[95:80])
  );

  sfe_sram_512x16 u_ref6 (
    .clk(core_clock),
    .fn_men(ref_men[6]),
    .fn_wen(ref_wen[6]),
    .fn_ren(ref_ren[6]),
    .fn_addr(ref_addr[62:54]),
    .fn_din(ref_din[111:96]),
    .bist_en(ref_bist_en[6]),
    .bist_men(ref_bist_men[6]),
    .bist_wen(ref_bist_wen[6]),
    .bist_ren(ref_bist_ren[6]),
    .bist_addr(ref_bist_addr[62:54]),
    .bist_din(ref_bist_din[111:96]),
    .dout_q(ref_dout[111:96])
  );

  sfe_sram_512x16 u_ref7 (
    .clk(core_clock),
    .fn_men(ref_men[7]),
    .fn_wen(ref_wen[7]),
    .fn_ren(ref_ren[7]),
    .fn_addr(ref_addr[71:63]),
    .fn_din(ref_din[127:112]),
    .bist_en(ref_bist_en[7]),
    .bist_men(ref_bist_men[7]),
    .bist_wen(ref_bist_wen[7]),
    .bist_ren(ref_bist_ren[7]),
    .bist_addr(ref_bist_addr[71:63]),
    .bist_din(ref_bist_din[127:112]),
    .dout_q(ref_dout[127:112])
  );

  // GRAM MACROS
  sfe_sram_64x64 u_gram_a0 (
    .clk(core_clock),
    .fn_men(gram_men[0]),
    .fn_wen(gram_wen[0]),
    .fn_ren(gram_ren[0]),
    .fn_addr(gram_addr[5:0]),
    .fn_din(gram_din[63:0]),
    .fn_bm(gram_bm[63:0]),
    .bist_en(gram_bist_en[0]),
    .bist_men(gram_bist_men[0]),
    .bist_wen(gram_bist_wen[0]),
    .bist_ren(gram_bist_ren[0]),
    .bist_addr(gram_bist_addr[5:0]),
    .bist_din(gram_bist_din[63:0]),
    .dout_q(gram_dout[63:0])
  );

  sfe_sram_64x64 u_gram_a1 (
    .clk(core_clock),
    .fn_men(gram_men[1]),
    .fn_wen(gram_wen[1]),
    .fn_ren(gram_ren[1]),
    .fn_addr(gram_addr[11:6]),
    .fn_din(gram_din[127:64]),
    .fn_bm(gram_bm[127:64]),
    .bist_en(gram_bist_en[1]),
    .bist_men(gram_bist_men[1]),
    .bist_wen(gram_bist_wen[1]),
    .bist_ren(gram_bist_ren[1]),
    .bist_addr(gram_bist_addr[11:6]),
    .bist_din(gram_bist_din[127:64]),
    .dout_q(gram_dout[127:64])
  );

  sfe_sram_64x64 u_gram_b0 (
    .clk(core_clock),
    .fn_men(gram_men[2]),
    .fn_wen(gram_wen[2]),
    .fn_ren(gram_ren[2]),
    .fn_addr(gram_addr[17:12]),
    .fn_din(gram_din[191:128]),
    .fn_bm(gram_bm[191:128]),
    .bist_en(gram_bist_en[2]),
    .bist_men(gram_bist_men[2]),
    .bist_wen(gram_bist_wen[2]),
    .bist_ren(gram_bist_ren[2]),
    .bist_addr(gram_bist_addr[17:12]),
    .bist_din(gram_bist_din[191:128]),
    .dout_q(gram_dout[191:128])
  );

  sfe_sram_64x64 u_gram_b1 (
    .clk(core_clock),
    .fn_men(gram_men[3]),
    .fn_wen(gram_wen[3]),
    .fn_ren(gram_ren[3]),
    .fn_addr(gram_addr[23:18]),
    .fn_din(gram_din[255:192]),
    .fn_bm(gram_bm[255:192]),
    .bist_en(gram_bist_en[3]),
    .bist_men(gram_bist_men[3]),
    .bist_wen(gram_bist_wen[3]),
    .bist_ren(gram_bist_ren[3]),
    .bist_addr(gram_bist_addr[23:18]),
    .bist_din(gram_bist_din[255:192]),
    .dout_q(gram_dout[255:192])
  );

  // SPECTRUM BUFFERS
  sfe_sram_256x16 u_spec0 (
    .clk(core_clock),
    .fn_men(spec_men[0]),
    .fn_wen(spec_wen[0]),
    .fn_ren(spec_ren[0]),
    .fn_addr(spec_addr[7:0]),
    .fn_din(spec_din[15:0]),
    .bist_en(spec_bist_en[0]),
    .bist_men(spec_bist_men[0]),
    .bist_wen(spec_bist_wen[0]),
    .bist_ren(spec_bist_ren[0]),
    .bist_addr(spec_bist_addr[7:0]),
    .bist_din(spec_bist_din[15:0]),
    .dout_q(spec_dout[15:0])
  );

  sfe_sram_256x16 u_spec1 (
    .clk(core_clock),
    .fn_men(spec_men[1]),
    .fn_wen(spec_wen[1]),
    .fn_ren(spec_ren[1]),
    .fn_addr(spec_addr[15:8]),
    .fn_din(spec_din[31:16]),
    .bist_en(spec_bist_en[1]),
    .bist_men(spec_bist_men[1]),
    .bist_wen(spec_bist_wen[1]),
    .bist_ren(spec_bist_ren[1]),
    .bist_addr(spec_bist_addr[15:8]),
    .bist_din(spec_bist_din[31:16]),
    .dout_q(spec_dout[31:16])
  );

  // TAP
  sfe_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .bist_request(bist_request),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_address(bist_address)
  );

  // BIST CONTROLLER
  sfe_bist_ctrl u_bist_ctrl (
    .clk(core_clock),
    .rst_n(core_logic_rst_n),
    .bist_request(bist_request),
    .ingest_quiet(ingest_quiet),
    .engine_idle(engine_idle),
    .march_finished(march_finished),
    .bist_hold(bist_hold),
    .bist_active(bist_active),
    .bist_clear(bist_clear),
    .bist_enable(bist_enable),
    .march_run(march_run),
    .status_clear(status_clear),
    .bist_done(bist_done)
  );

  // MARCH SEQUENCERS
  logic         ref_op_men;
  logic         ref_op_wen;
  logic         ref_op_ren;
  logic [8:0]   ref_op_addr;
  logic [15:0]  ref_op_data;
  logic         ref_compare_en;
  logic [8:0]   ref_compare_addr;
  logic [15:0]  ref_compare_data;
  logic         gram_op_men;
  logic         gram_op_wen;
  logic         gram_op_ren;
  logic [5:0]   gram_op_addr;
  logic [63:0]  gram_op_data;
  logic         gram_compare_en;
  logic [5:0]   gram_compare_addr;
  logic [63:0]  gram_compare_data;
  logic         spec_op_men;
  logic         spec_op_wen;
  logic         spec_op_ren;
  logic [7:0]   spec_op_addr;
  logic [15:0]  spec_op_data;
  logic         spec_compare_en;
  logic [7:0]   spec_compare_addr;
  logic [15:0]  spec_compare_data;

  sfe_bist_march #(
    .WORDS(512),
    .WIDTH(16),
    .BACKGROUNDS(5)
  ) u_march_ref (
    .clk(core_clock),
    .rst_n(core_logic_rst_n),
    .gate_enable(bist_active),
    .test_enable(scan_en),
    .run(march_run),
    .finished(march_finished[0]),
    .op_men(ref_op_men),
    .op_wen(ref_op_wen),
    .op_ren(ref_op_ren),
    .op_addr(ref_op_addr),
    .op_data(ref_op_data),
    .compare_en(ref_compare_en),
    .compare_addr(ref_compare_addr),
    .compare_data(ref_compare_data)
  );

  sfe_bist_march #(
    .WORDS(64),
    .WIDTH(64),
    .BACKGROUNDS(7)
  ) u_march_gram (
    .clk(core_clock),
    .rst_n(core_logic_rst_n),
    .gate_enable(bist_active),
    .test_enable(scan_en),
    .run(march_run),
    .finished(march_finished[1]),
    .op_men(gram_op_men),
    .op_wen(gram_op_wen),
    .op_ren(gram_op_ren),
    .op_addr(gram_op_addr),
    .op_data(gram_op_data),
    .compare_en(gram_compare_en),
    .compare_addr(gram_compare_addr),
    .compare_data(gram_compare_data)
  );

  sfe_bist_march #(
    .WORDS(256),
    .WIDTH(16),
    .BACKGROUNDS(5)
  ) u_march_spec (
    .clk(core_clock),
    .rst_n(core_logic_rst_n),
    .gate_enable(bist_active),
    .test_enable(scan_en),
    .run(march_run),
    .finished(march_finished[2]),
    .op_men(spec_op_men),
    .op_wen(spec_op_wen),
    .op_ren(spec_op_ren),
    .op_addr(spec_op_addr),
    .op_data(spec_op_data),
    .compare_en(spec_compare_en),
    .compare_addr(spec_compare_addr),
    .compare_data(spec_compare_data)
  );

  // COLLARS
  logic [7:0]   ref_fail;
  logic [71:0]  ref_fail_address;
  logic [3:0]   gram_fail;
  logic [23:0]  gram_fail_address;
  logic [1:0]   spec_fail;
  logic [15:0]  spec_fail_address;

  sfe_bist_collar #(
    .WIDTH(16),
    .ADDR_WIDTH(9)
  ) u_collar_ref0 (
    .clk(core_clock),
    .rst_n(core_logic_rst_n),
    .gate_enable(bist_active),
    .test_enable(scan_en),
    .bist_enable(bist_enable),
    .status_clear(status_clear),
    .op_men(ref_op_men),
    .op_wen(ref_op_wen),
    .op_ren(ref_op_ren),
    .op_addr(ref_op_addr),
    .op_data(ref_op_data),
    .compare_en(ref_compare_en),
    .compare_addr(ref_compare_addr),
    .compare_data(ref_compare_data),
    .dout_q(ref_dout[15:0]),
    .bist_en(ref_bist_en[0]),
    .bist_men(ref_bist_men[0]),
    .bist_wen(ref_bist_wen[0]),
    .bist_ren(ref_bist_ren[0]),
    .bist_addr(ref_bist_addr[8:0]),
    .bist_din(ref_bist_din[15:0]),
    .fail(ref_fail[0]),
    .fail_address(ref_fail_address[8:0])
  );

  sfe_bist_collar #(
    .WIDTH(16),
    .ADDR_WIDTH(9)
  ) u_collar_ref1 (
    .clk(core_clock),
    .rst_n(core_logic_rst_n),
    .gate_enable(bist_active),
    .test_enable(scan_en),
    .bist_enable(bist_enable),
    .status_clear(status_clear),
    .op_men(ref_op_men),
    .op_wen(ref_op_wen),
    .op_ren(ref_op_ren),
    .op_addr(ref_op_addr),
    .op_data(ref_op_data),
    .compare_en(ref_compare_en),
    .compare_addr(ref_compare_addr),
    .compare_data(ref_compare_data),
    .dout_q(ref_dout[31:16]),
    .bist_en(ref_bist_en[1]),
    .bist_men(ref_bist_men[1]),
    .bist_wen(ref_bist_wen[1]),
    .bist_ren(ref_bist_ren[1]),
    .bist_addr(ref_bist_addr[17:9]),
    .bist_din(ref_bist_din[31:16]),
    .fail(ref_fail[1]),
    .fail_address(ref_fail_address[17:9])
  );

  sfe_bist_collar #(
    .WIDTH(16),
    .ADDR_WIDTH(9)
  ) u_collar_ref2 (
    .clk(core_clock),
    .rst_n(core_logic_rst_n),
    .gate_enable(bist_active),
    .test_enable(scan_en),
    .bist_enable(bist_enable),
    .status_clear(status_clear),
    .op_men(ref_op_men),
    .op_wen(ref_op_wen),
    .op_ren(ref_op_ren),
    .op_addr(ref_op_addr),
    .op_data(ref_op_data),
    .compare_en(ref_compare_en),
    .compare_addr(ref_compare_addr),
    .compare_data(ref_compare_data),
    .dout_q(ref_dout[47:32]),
    .bist_en(ref_bist_en[2]),
    .bist_men(ref_bist_men[2]),
    .bist_wen(ref_bist_wen[2]),
    .bist_ren(ref_bist_ren[2]),
    .bist_addr(ref_bist_addr[26:18]),
    .bist_din(ref_bist_din[47:32]),
    .fail(ref_fail[2]),
    .fail_address(ref_fail_address[26:18])
  );

  sfe_bist_collar #(
    .WIDTH(16),
    .ADDR_WIDTH(9)
  ) u_collar_ref3 (
    .clk(core_clock),
    .rst_n(core_logic_rst_n),
    .gate_enable(bist_active),
    .test_enable(scan_en),
    .bist_enable(bist_enable),
    .status_clear(status_clear),
    .op_men(ref_op_men),
    .op_wen(ref_op_wen),
    .op_ren(ref_op_ren),
    .op_addr(ref_op_addr),
    .op_data(ref_op_data),
    .compare_en(ref_compare_en),
    .compare_addr(ref_compare_addr),
    .compare_data(ref_compare_data),
    .dout_q(ref_dout[63:48]),
    .bist_en(ref_bist_en[3]),
    .bist_men(ref_bist_men[3]),
    .bist_wen(ref_bist_wen[3]),
    .bist_ren(ref_bist_ren[3]),
    .bist_addr(ref_bist_addr[35:27]),
    .bist_din(ref_bist_din[63:48]),
    .fail(ref_fail[3]),
    .fail_address(ref_fail_address[35:27])
  );

  sfe_bist_collar #(
    .WIDTH(16),
    .ADDR_WIDTH(9)
  ) u_collar_ref4 (
    .clk(core_clock),
    .rst_n(core_logic_rst_n),
    .gate_enable(bist_active),
    .test_enable(scan_en),
    .bist_enable(bist_enable),
    .status_clear(status_clear),
    .op_men(ref_op_men),
    .op_wen(ref_op_wen),
    .op_ren(ref_op_ren),
    .op_addr(ref_op_addr),
    .op_data(ref_op_data),
    .compare_en(ref_compare_en),
    .compare_addr(ref_compare_addr),
    .compare_data(ref_compare_data),
    .dout_q(ref_dout[79:64]),
    .bist_en(ref_bist_en[4]),
    .bist_men(ref_bist_men[4]),
    .bist_wen(ref_bist_wen[4]),
    .bist_ren(ref_bist_ren[4]),
    .bist_addr(ref_bist_addr[44:36]),
    .bist_din(ref_bist_din[79:64]),
    .fail(ref_fail[4]),
    .fail_address(ref_fail_address[44:36])
  );

  sfe_bist_collar #(
    .WIDTH(16),
    .ADDR_WIDTH(9)
  ) u_collar_ref5 (
    .clk(core_clock),
    .rst_n(core_logic_rst_n),
    .gate_enable(bist_active),
    .test_enable(scan_en),
    .bist_enable(bist_enable),
    .status_clear(status_clear),
    .op_men(ref_op_men),
    .op_wen(ref_op_wen),
    .op_ren(ref_op_ren),
    .op_addr(ref_op_addr),
    .op_data(ref_op_data),
    .compare_en(ref_compare_en),
    .compare_addr(ref_compare_addr),
    .compare_data(ref_compare_data),
    .dout_q(ref_dout[95:80]),
    .bist_en(ref_bist_en[5]),
    .bist_men(ref_bist_men[5]),
    .bist_wen(ref_bist_wen[5]),
    .bist_ren(ref_bist_ren[5]),
    .bist_addr(ref_bist_addr[53:45]),
    .bist_din(ref_bist_din[95:80]),
    .fail(ref_fail[5]),
    .fail_address(ref_fail_address[53:45])
  );

  sfe_bist_collar #(
    .WIDTH(16),
    .ADDR_WIDTH(9)
  ) u_collar_ref6 (
    .clk(core_clock),
    .rst_n(core_logic_rst_n),
    .gate_enable(bist_active),
    .test_enable(scan_en),
    .bist_enable(bist_enable),
    .status_clear(status_clear),
    .op_men(ref_op_men),
    .op_wen(ref_op_wen),
    .op_ren(ref_op_ren),
    .op_addr(ref_op_addr),
    .op_data(ref_op_data),
    .compare_en(ref_compare_en),
    .compare_addr(ref_compare_addr),
    .compare_data(ref_compare_data),
    .dout_q(ref_dout[111:96]),
    .bist_en(ref_bist_en[6]),
    .bist_men(ref_bist_men[6]),
    .bist_wen(ref_bist_wen[6]),
    .bist_ren(ref_bist_ren[6]),
    .bist_addr(ref_bist_addr[62:54]),
    .bist_din(ref_bist_din[111:96]),
    .fail(ref_fail[6]),
    .fail_address(ref_fail_address[62:54])
  );

  sfe_bist_collar #(
    .WIDTH(16),
    .ADDR_WIDTH(9)
  ) u_collar_ref7 (
    .clk(core_clock),
    .rst_n(core_logic_rst_n),
    .gate_enable(bist_active),
    .test_enable(scan_en),
    .bist_enable(bist_enable),
    .status_clear(status_clear),
    .op_men(ref_op_men),
    .op_wen(ref_op_wen),
    .op_ren(ref_op_ren),
    .op_addr(ref_op_addr),
    .op_data(ref_op_data),
    .compare_en(ref_compare_en),
    .compare_addr(ref_compare_addr),
    .compare_data(ref_compare_data),
    .dout_q(ref_dout[127:112]),
    .bist_en(ref_bist_en[7]),
    .bist_men(ref_bist_men[7]),
    .bist_wen(ref_bist_wen[7]),
    .bist_ren(ref_bist_ren[7]),
    .bist_addr(ref_bist_addr[71:63]),
    .bist_din(ref_bist_din[127:112]),
    .fail(ref_fail[7]),
    .fail_address(ref_fail_address[71:63])
  );

  sfe_bist_collar #(
    .WIDTH(64),
    .ADDR_WIDTH(6)
  ) u_collar_gram_a0 (
    .clk(core_clock),
    .rst_n(core_logic_rst_n),
    .gate_enable(bist_active),
    .test_enable(scan_en),
    .bist_enable(bist_enable),
    .status_clear(status_clear),
    .op_men(gram_op_men),
    .op_wen(gram_op_wen),
    .op_ren(gram_op_ren),
    .op_addr(gram_op_addr),
    .op_data(gram_op_data),
    .compare_en(gram_compare_en),
    .compare_addr(gram_compare_addr),
    .compare_data(gram_compare_data),
    .dout_q(gram_dout[63:0]),
    .bist_en(gram_bist_en[0]),
    .bist_men(gram_bist_men[0]),
    .bist_wen(gram_bist_wen[0]),
    .bist_ren(gram_bist_ren[0]),
    .bist_addr(gram_bist_addr[5:0]),
    .bist_din(gram_bist_din[63:0]),
    .fail(gram_fail[0]),
    .fail_address(gram_fail_address[5:0])
  );

  sfe_bist_collar #(
    .WIDTH(64),
    .ADDR_WIDTH(6)
  ) u_collar_gram_a1 (
    .clk(core_clock),
    .rst_n(core_logic_rst_n),
    .gate_enable(bist_active),
    .test_enable(scan_en),
    .bist_enable(bist_enable),
    .status_clear(status_clear),
    .op_men(gram_op_men),
    .op_wen(gram_op_wen),
    .op_ren(gram_op_ren),
    .op_addr(gram_op_addr),
    .op_data(gram_op_data),
    .compare_en(gram_compare_en),
    .compare_addr(gram_compare_addr),
    .compare_data(gram_compare_data),
    .dout_q(gram_dout[127:64]),
    .bist_en(gram_bist_en[1]),
    .bist_men(gram_bist_men[1]),
    .bist_wen(gram_bist_wen[1]),
    .bist_ren(gram_bist_ren[1]),
    .bist_addr(gram_bist_addr[11:6]),
    .bist_din(gram_bist_din[127:64]),
    .fail(gram_fail[1]),
    .fail_address(gram_fail_address[11:6])
  );

  sfe_bist_collar #(
    .WIDTH(64),
    .ADDR_WIDTH(6)
  ) u_collar_gram_b0 (
    .clk(core_clock),
    .rst_n(core_logic_rst_n),
    .gate_enable(bist_active),
    .test_enable(scan_en),
    .bist_enable(bist_enable),
    .status_clear(status_clear),
    .op_men(gram_op_men),
    .op_wen(gram_op_wen),
    .op_ren(gram_op_ren),
    .op_addr(gram_op_addr),
    .op_data(gram_op_data),
    .compare_en(gram_compare_en),
    .compare_addr(gram_compare_addr),
    .compare_data(gram_compare_data),
    .dout_q(gram_dout[191:128]),
    .bist_en(gram_bist_en[2]),
    .bist_men(gram_bist_men[2]),
    .bist_wen(gram_bist_wen[2]),
    .bist_ren(gram_bist_ren[2]),
    .bist_addr(gram_bist_addr[17:12]),
    .bist_din(gram_bist_din[191:128]),
    .fail(gram_fail[2]),
    .fail_address(gram_fail_address[17:12])
  );

  sfe_bist_collar #(
    .WIDTH(64),
    .ADDR_WIDTH(6)
  ) u_collar_gram_b1 (
    .clk(core_clock),
    .rst_n(core_logic_rst_n),
    .gate_enable(bist_active),
    .test_enable(scan_en),
    .bist_enable(bist_enable),
    .status_clear(status_clear),
    .op_men(gram_op_men),
    .op_wen(gram_op_wen),
    .op_ren(gram_op_ren),
    .op_addr(gram_op_addr),
    .op_data(gram_op_data),
    .compare_en(gram_compare_en),
    .compare_addr(gram_compare_addr),
    .compare_data(gram_compare_data),
    .dout_q(gram_dout[255:192]),
    .bist_en(gram_bist_en[3]),
    .bist_men(gram_bist_men[3]),
    .bist_wen(gram_bist_wen[3]),
    .bist_ren(gram_bist_ren[3]),
    .bist_addr(gram_bist_addr[23:18]),
    .bist_din(gram_bist_din[255:192]),
    .fail(gram_fail[3]),
    .fail_address(gram_fail_address[23:18])
  );

  sfe_bist_collar #(
    .WIDTH(16),
    .ADDR_WIDTH(8)
  ) u_collar_spec0 (
    .clk(core_clock),
    .rst_n(core_logic_rst_n),
    .gate_enable(bist_active),
    .test_enable(scan_en),
    .bist_enable(bist_enable),
    .status_clear(status_clear),
    .op_men(spec_op_men),
    .op_wen(spec_op_wen),
    .op_ren(spec_op_ren),
    .op_addr(spec_op_addr),
    .op_data(spec_op_data),
    .compare_en(spec_compare_en),
    .compare_addr(spec_compare_addr),
    .compare_data(spec_compare_data),
    .dout_q(spec_dout[15:0]),
    .bist_en(spec_bist_en[0]),
    .bist_men(spec_bist_men[0]),
    .bist_wen(spec_bist_wen[0]),
    .bist_ren(spec_bist_ren[0]),
    .bist_addr(spec_bist_addr[7:0]),
    .bist_din(spec_bist_din[15:0]),
    .fail(spec_fail[0]),
    .fail_address(spec_fail_address[7:0])
  );

  sfe_bist_collar #(
    .WIDTH(16),
    .ADDR_WIDTH(8)
  ) u_collar_spec1 (
    .clk(core_clock),
    .rst_n(core_logic_rst_n),
    .gate_enable(bist_active),
    .test_enable(scan_en),
    .bist_enable(bist_enable),
    .status_clear(status_clear),
    .op_men(spec_op_men),
    .op_wen(spec_op_wen),
    .op_ren(spec_op_ren),
    .op_addr(spec_op_addr),
    .op_data(spec_op_data),
    .compare_en(spec_compare_en),
    .compare_addr(spec_compare_addr),
    .compare_data(spec_compare_data),
    .dout_q(spec_dout[31:16]),
    .bist_en(spec_bist_en[1]),
    .bist_men(spec_bist_men[1]),
    .bist_wen(spec_bist_wen[1]),
    .bist_ren(spec_bist_ren[1]),
    .bist_addr(spec_bist_addr[15:8]),
    .bist_din(spec_bist_din[31:16]),
    .fail(spec_fail[1]),
    .fail_address(spec_fail_address[15:8])
  );

  // BIST STATUS
  // Macro m reports its first failing address in bits 9m to 9m + 8, zero-extended.
  assign bist_fail = {spec_fail, gram_fail, ref_fail};
  assign bist_address = {
    1'b0, spec_fail_address[15:8],
    1'b0, spec_fail_address[7:0],
    3'b000, gram_fail_address[23:18],
    3'b000, gram_fail_address[17:12],
    3'b000, gram_fail_address[11:6],
    3'b000, gram_fail_address[5:0],
    ref_fail_address
  };

  // QUIET WINDOW CHECK
  // Liberty has no arc on A_BIST_EN, so this assertion checks that no macro is accessed in the cycle before, the cycle of and the cycle after each change.
  logic [13:0] macro_quiet;
  logic [13:0] macro_bist_en;

  assign macro_quiet = ~{spec_men, gram_men, ref_men} & ~{spec_bist_men, gram_bist_men, ref_bist_men};
  assign macro_bist_en = {spec_bist_en, gram_bist_en, ref_bist_en};

  for (genvar m = 0; m < 14; m++) begin : gen_quiet_window
    bist_enable_quiet: assert property (
      @(posedge core_clock) disable iff (!core_port_rst_n)
      ($past(macro_bist_en[m]) == $past(macro_bist_en[m], 2)) || (macro_quiet[m] && $past(macro_quiet[m]) && $past(macro_quiet[m], 2))
    );
  end

  // SCAN
  assign scan_out = '0;

endmodule
