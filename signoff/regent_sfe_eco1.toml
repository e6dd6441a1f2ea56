include = "signoff/regent_sfe.limits.toml"
patience = 4

# SOURCES
# Release 1.3 is release 1.2 with eco/release_1_3.patch. The design and the
# bench are read from the patched copy that make release13-sources writes.
# Sign-off reads every path of a design.json from the repository root, so
# the copy's design.json names its files with build/release_1_3/src in front.
# Only the RTL groups are configured so far (design, bench, coverage, mutants).
design = "build/release_1_3/src/design.json"

# MACROS
# The testbench's SRAM models from the patched copy, as for release 1.2
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["build/release_1_3/src/tb/sram_fault_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["build/release_1_3/src/tb/sram_fault_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["build/release_1_3/src/tb/sram_fault_models.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the registers by scan registers and stitches the chains after global placement"

# COVERAGE
[[coverage.exclude]]
module = "sfe_bist_ctrl"
text = ["default: begin"]
reason = "the state register resets to IDLE and every transition names one of the nine codes, so no input reaches the default"

[[coverage.exclude]]
module = "sfe_sequencer"
text = ["default: begin"]
reason = "the phase register resets to IDLE and every transition names one of the six codes, so no input reaches the default"

[[coverage.exclude]]
module = "sfe_ingest"
text = ["default: tready_d = 1'b1;"]
reason = "the packet state resets to RECOVER and every transition names one of the twelve codes, all of which the ready case lists"
