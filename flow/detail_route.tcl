source flow/open.tcl

set ::clock_tree_built 1
load_stage $build/6_global_route.odb
set_dont_use $common(dont_use)

# DETAILED ROUTE
detailed_route -bottom_routing_layer $route(min_layer) -top_routing_layer $route(max_layer) \
  -output_drc $build/reports/7_route_drc.rpt -verbose 1

# ANTENNAS
# A second repair only where the router's wiring still breaks a ratio
check_antennas -report_file $build/reports/7_route_antenna.rpt
write_stage $build/7_route.odb
