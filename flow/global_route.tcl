source flow/open.tcl

set ::clock_tree_built 1
load_stage $build/5_shift_hold.odb
set_dont_use $common(dont_use)
file delete -force $build/reports/6_global_route_errors.txt

# REPAIR BEFORE ROUTING
# Slew and load on the placement estimate, ahead of the full global route.
# Inside incremental routing, on the global routes' parasitics, the router
# stopped in this repair with GRT-0183 (heap underflow in 3D maze routing)
# in the first clone of run r10, on net19138: a new buffer at (785.7,
# 444.0) um driving the BIST data-in registers of Gram a1 (below the rows)
# and a0 (above them), a net that must leave its bounding box to go round
# the rows. The full route below takes such nets; the blocks after it give
# far loads and clock edges buffers on the global routes.
estimate_parasitics -placement
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
detailed_placement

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
# that it changed, then legalizes and reads the routes again. Should the
# router stop with GRT-0183 inside one (as it did in repair_design in the
# first clone of run r10), the block ends there: its incremental routing is
# closed, the cells are legalized in a new incremental routing, and the
# stage goes on, with the error in the log and in
# reports/6_global_route_errors.txt. A full route after the error stopped
# with GRT-0171. Any other error stops the stage.
proc repair_block {name body} {
  global build
  set failed [catch {
    global_route -start_incremental
    uplevel 1 $body
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/6_global_route_congestion.rpt
  } message options]
  if {$failed} {
    if {![string match *GRT-0183* $message]} {
      return -options $options $message
    }
    puts "global route: $name stopped with GRT-0183 ($message); block closed, cells legalized"
    set channel [open $build/reports/6_global_route_errors.txt a]
    puts $channel "$name: GRT-0183"
    close $channel
    global_route -end_incremental
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/6_global_route_congestion.rpt
  }
  estimate_parasitics -global_routing
}

# FAR LOADS ON THE GLOBAL ROUTES
# The global routes go round the Gram rows and the reference macros, which
# repair_design does not see, so loads near their limits get buffers of
# their own.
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
