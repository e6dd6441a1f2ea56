source flow/open.tcl

set ::clock_tree_built 1
load_stage $build/5_shift_hold.odb
set_dont_use $common(dont_use)

# GLOBAL ROUTE
# Metal2 and Metal3 keep more of their tracks for pin access than during
# placement, which eases the detailed route.
foreach {layer adjustment} $global_route(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $global_route(congestion_iterations) \
  -congestion_report_file $build/reports/6_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 6_global_route_before_repair

# REPAIR BLOCKS
# Each repair runs inside incremental global routing, which reroutes the nets
# that it changed, then legalizes and reads the routes again. In the first
# clone of run r10 the router stopped inside repair_design with GRT-0183
# (heap underflow in 3D maze routing) on a net that the repair had just made.
# On that error the block ends, the cells are legalized, every net is routed
# again from scratch, and the block runs once more; any other error, or a
# second GRT-0183, stops the stage.
proc repair_block {name body} {
  global build global_route
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    set failed [catch {
      global_route -start_incremental
      uplevel 1 $body
      detailed_placement
      global_route -end_incremental -congestion_report_file $build/reports/6_global_route_congestion.rpt
    } message options]
    if {!$failed} {
      estimate_parasitics -global_routing
      return
    }
    if {![string match *GRT-0183* $message] || $attempt == 2} {
      return -options $options $message
    }
    puts "global route: $name stopped with GRT-0183 ($message); legalizing and routing every net again"
    catch {global_route -end_incremental} ended
    puts "global route: end of incremental routing after the error: $ended"
    detailed_placement
    global_route -congestion_iterations $global_route(congestion_iterations) \
      -congestion_report_file $build/reports/6_global_route_congestion.rpt
    estimate_parasitics -global_routing
  }
}

# REPAIR WITH ROUTED WIRES
# Each repair reroutes the nets that it changed. The global routes go round
# the Gram rows and the reference macros, which repair_design does not see,
# so loads near their limits then get buffers of their own.
repair_block repair_design {
  repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
}

source flow/far_loads.tcl
repair_block far_loads {
  repair_far_loads $common(corners) $place(slew_margin) $place(far_buffer) \
    $place(far_distance) $cts(cluster_size) $place(far_count)
}

# CLOCK EDGES ON THE GLOBAL ROUTES
# The tree stage reads its estimate, which crosses the Gram rows; the global
# routes go round them. New buffers only: no master is swapped under
# incremental routing. The timing repair below then times them.
source flow/clock_slew.tcl
set clock_transition [sdc_clock_transition [glob flow/constraints/*.sdc]]
for {set pass 1} {$pass <= $global_route(clock_slew_passes)} {incr pass} {
  set added 0
  repair_block clock_slew {
    set added [repair_clock_slew $clock_transition $cts(clock_slew_margin) \
      [concat $cts(buffers) $cts(root_buffer) $cts(split_buffer)] $cts(clock_slew_buffer) 1 \
      $cts(clock_slew_radius)]
  }
  if {$added == 0} {
    break
  }
}

repair_block repair_timing {
  repair_timing -setup -setup_margin $global_route(setup_margin) -repair_tns 100
  repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
}

# ANTENNAS
# Diodes go in before the detailed route, judged on the global wires.
repair_antennas -iterations $global_route(antenna_iterations) -ratio_margin $global_route(antenna_margin)
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_design_area
write_stage $build/6_global_route.odb
report_stage 6_global_route
