source flow/open.tcl

set ::clock_tree_built 1
load_stage $build/6_global_route.odb
set_dont_use $common(dont_use)

# DETAILED ROUTE
detailed_route \
  -droute_end_iter $detail_route(end_iteration) -output_drc $build/reports/7_route_drc.rpt -verbose 1

# ANTENNAS
check_antennas -report_file $build/reports/7_route_antenna.rpt
write_stage $build/7_route.odb
