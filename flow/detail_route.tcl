source flow/open.tcl

set ::clock_tree_built 1
load_stage $build/6_global_route.odb
set_dont_use $common(dont_use)

# DETAILED ROUTE
detailed_route \
  -droute_end_iter $detail_route(end_iteration) -output_drc $build/reports/7_route_drc.rpt -verbose 1

# ANTENNAS
# Checked only. A repair round after the route costs another pin access and
# detailed route, and at the global route each round reroutes its nets with
# the full congestion iterations, which did not end in 17 minutes while the
# Gram band still overflowed.
check_antennas -report_file $build/reports/7_route_antenna.rpt
write_stage $build/7_route.odb
