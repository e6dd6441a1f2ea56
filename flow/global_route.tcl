source flow/open.tcl

# HOLD IN SHIFT
# In shift every port budget counts from the mean tck arrival, which the
# core tree sets. The bus registers sit earlier on their own tree and miss
# hold at evt_out, which the flow's own constraints time against bus_clk, so
# hold is repaired once more with the shift constraints.
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
load_stage $build/5_cts.odb
set_dont_use $common(dont_use)
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement -verbose
global_connect

# GLOBAL ROUTE
global_route -congestion_iterations $global_route(congestion_iterations) -allow_congestion \
  -congestion_report_file $build/reports/6_global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_design_area
write_stage $build/6_global_route.odb
report_stage 6_global_route
