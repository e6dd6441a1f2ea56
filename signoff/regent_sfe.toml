include = "signoff/regent_sfe.limits.toml"
design = "design.json"

# MACROS
# The kit's SRAM models serve the bench, gate simulation and mutants
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
