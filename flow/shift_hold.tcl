source flow/open.tcl

# HOLD IN SHIFT
# In shift every port budget counts from the mean tck arrival, which the
# core tree sets. The bus registers sit earlier on their own tree and miss
# hold at evt_out, which the flow's own constraints time against bus_clk, so
# hold is repaired once more with the shift constraints, and the outputs
# ask for cts(shift_port_hold_margin) more.
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
set ::port_hold_margin $cts(shift_port_hold_margin)
load_stage $build/5_cts.odb
set_dont_use $common(dont_use)
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts(shift_hold_margin)
detailed_placement
check_placement -verbose
global_connect
write_stage $build/5_shift_hold.odb
