{
  "top": "regent_sfe",
  "files": [
    "rtl/sfe_sync.sv",
    "rtl/sfe_reset_sync.sv",
    "rtl/sfe_clock_mux.sv",
    "rtl/sfe_clock_gate.sv",
    "rtl/sfe_sram_512x16.sv",
    "rtl/sfe_sram_64x64.sv",
    "rtl/sfe_sram_256x16.sv",
    "rtl/sfe_ingest.sv",
    "rtl/sfe_sequencer.sv",
    "rtl/sfe_lane.sv",
    "rtl/sfe_update.sv",
    "rtl/sfe_recon.sv",
    "rtl/sfe_engine.sv",
    "rtl/sfe_packer.sv",
    "rtl/sfe_event_bus.sv",
    "rtl/sfe_tap.sv",
    "rtl/sfe_bist_march.sv",
    "rtl/sfe_bist_collar.sv",
    "rtl/sfe_bist_ctrl.sv",
    "rtl/regent_sfe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "bus_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "bus_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "regent_sfe_tb",
    "files": ["tb/regent_sfe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "defines": {"CASE_DIRECTORY": "\"tests/cases\"", "EXPECTED_IDCODE": "32'h35FE0001"},
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=config +seed=2",
      "+test=backpressure +seed=3",
      "+test=event_bus +seed=4",
      "+test=tap +seed=5",
      "+test=bist +seed=6",
      "+test=resets +seed=7",
      "+test=bist_power +seed=8",
      "+test=fixed_point +seed=9"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/",
  "macros": ["RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["flow/constraints/regent_sfe.sdc"]},
  "goal": {"figure": "bench_pixel_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
