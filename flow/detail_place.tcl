source flow/open.tcl

load_stage $build/3_global_place.odb
set_dont_use $common(dont_use)

# SCAN CHAINS
source flow/scan.tcl
estimate_parasitics -placement

# REPAIR
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)

# LEGALIZATION
set_placement_padding -global -left $place(pad_detail) -right $place(pad_detail)
detailed_placement
mirror_cells
check_placement -verbose

estimate_parasitics -placement
report_design_area
# New buffers join the supply nets.
global_connect
write_stage $build/4_place.odb
report_stage 4_place
