source flow/open.tcl

set ::clock_tree_built 1
load_stage $build/6_global_route.odb
set_dont_use $common(dont_use)

# DETAILED ROUTE
detailed_route \
  -droute_end_iter $detail_route(end_iteration) -output_drc $build/reports/7_route_drc.rpt -verbose 1

# ANTENNAS
# A net still over the ratio on its final wires gets a diode, and the router
# runs once more over what changed.
set violations [check_antennas -report_file $build/reports/7_route_antenna.rpt]
puts "antenna violations after the detailed route: $violations"
if {$violations > 0} {
  repair_antennas -iterations 1 -ratio_margin $global_route(antenna_margin)
  detailed_placement
  check_placement -verbose
  global_connect
  detailed_route \
    -droute_end_iter $detail_route(end_iteration) -output_drc $build/reports/7_route_drc.rpt -verbose 1
  check_antennas -report_file $build/reports/7_route_antenna.rpt
}
write_stage $build/7_route.odb
