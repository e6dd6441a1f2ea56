// Equivalence harness: the baseline BIST logic against the gated one, from reset, with free macro outputs.
module bist_equiv #(
  parameter bit REF = 1'b1,    // 512x16 reference banks
  parameter bit GRAM = 1'b1,   // 64x64 Gram sets
  parameter bit SPEC = 1'b1    // 256x16 spectrum buffers
) (
  input  logic        rst_n,
  input  logic        bist_request,
  input  logic        ingest_quiet,
  input  logic        engine_idle,
  input  logic [15:0] ref_dout,
  input  logic [63:0] gram_dout,
  input  logic [15:0] spec_dout,
  input  logic [2:0]  free_finished    // finished of a geometry that is left out
);

  // CLOCK AND RESET
  // Every formal step is half a core clock period. The proof starts in reset
  // and rst_n is free afterwards, so a core reset can start or end at any step.
  (* gclk *) logic formal_clock;
  logic clk = 1'b0;
  logic started = 1'b0;

  always_ff @(posedge formal_clock) begin
    clk <= !clk;
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // CONTROLLERS
  logic       reference_active;
  logic       reference_enable;
  logic       reference_run;
  logic       reference_status_clear;
  logic       reference_done;
  logic [2:0] reference_finished;
  logic       gated_active;
  logic       gated_enable;
  logic       gated_run;
  logic       gated_status_clear;
  logic       gated_done;
  logic [2:0] gated_finished;

  sfe_bist_ctrl_reference u_reference_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .bist_request(bist_request),
    .ingest_quiet(ingest_quiet),
    .engine_idle(engine_idle),
    .march_finished(reference_finished),
    .bist_hold(),
    .bist_active(reference_active),
    .bist_clear(),
    .bist_enable(reference_enable),
    .march_run(reference_run),
    .status_clear(reference_status_clear),
    .bist_done(reference_done)
  );

  sfe_bist_ctrl u_gated_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .bist_request(bist_request),
    .ingest_quiet(ingest_quiet),
    .engine_idle(engine_idle),
    .march_finished(gated_finished),
    .bist_hold(),
    .bist_active(gated_active),
    .bist_clear(),
    .bist_enable(gated_enable),
    .march_run(gated_run),
    .status_clear(gated_status_clear),
    .bist_done(gated_done)
  );

  always_comb begin
    bist_done_equal: assert (gated_done == reference_done);
  end

  // GEOMETRIES
  // A geometry that is left out gives both controllers the same free finished.
  if (REF) begin : g_ref
    bist_equiv_geometry #(
      .WORDS(512),
      .WIDTH(16),
      .BACKGROUNDS(5)
    ) u_geometry (
      .clk(clk),
      .rst_n(rst_n),
      .dout_q(ref_dout),
      .reference_enable(reference_enable),
      .reference_run(reference_run),
      .reference_status_clear(reference_status_clear),
      .reference_finished(reference_finished[0]),
      .gated_active(gated_active),
      .gated_enable(gated_enable),
      .gated_run(gated_run),
      .gated_status_clear(gated_status_clear),
      .gated_finished(gated_finished[0])
    );
  end else begin : g_ref_free
    assign reference_finished[0] = free_finished[0];
    assign gated_finished[0] = free_finished[0];
  end

  if (GRAM) begin : g_gram
    bist_equiv_geometry #(
      .WORDS(64),
      .WIDTH(64),
      .BACKGROUNDS(7)
    ) u_geometry (
      .clk(clk),
      .rst_n(rst_n),
      .dout_q(gram_dout),
      .reference_enable(reference_enable),
      .reference_run(reference_run),
      .reference_status_clear(reference_status_clear),
      .reference_finished(reference_finished[1]),
      .gated_active(gated_active),
      .gated_enable(gated_enable),
      .gated_run(gated_run),
      .gated_status_clear(gated_status_clear),
      .gated_finished(gated_finished[1])
    );
  end else begin : g_gram_free
    assign reference_finished[1] = free_finished[1];
    assign gated_finished[1] = free_finished[1];
  end

  if (SPEC) begin : g_spec
    bist_equiv_geometry #(
      .WORDS(256),
      .WIDTH(16),
      .BACKGROUNDS(5)
    ) u_geometry (
      .clk(clk),
      .rst_n(rst_n),
      .dout_q(spec_dout),
      .reference_enable(reference_enable),
      .reference_run(reference_run),
      .reference_status_clear(reference_status_clear),
      .reference_finished(reference_finished[2]),
      .gated_active(gated_active),
      .gated_enable(gated_enable),
      .gated_run(gated_run),
      .gated_status_clear(gated_status_clear),
      .gated_finished(gated_finished[2])
    );
  end else begin : g_spec_free
    assign reference_finished[2] = free_finished[2];
    assign gated_finished[2] = free_finished[2];
  end

endmodule
