source flow/open.tcl

# BUS TREE AND HOLD IN SHIFT
# The bus tree is first brought to the core tree's latency (flow/bus_clock.tcl).
# In shift every port budget counts from the mean tck arrival, which the
# core tree sets. The bus registers sit earlier on their own tree and miss
# hold at evt_out, which the flow's own constraints time against bus_clk, so
# hold is repaired once more with the shift constraints, and the outputs
# ask for cts(shift_port_hold_margin) more, the inputs
# cts(shift_input_hold_margin).
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
set ::port_hold_margin $cts(shift_port_hold_margin)
set ::port_input_hold_margin $cts(shift_input_hold_margin)
load_stage $build/5_cts.odb
set_dont_use $common(dont_use)
estimate_parasitics -placement

# BUS TREE
source flow/bus_clock.tcl
set lines [bus_clock_balance $cts(bus_mux) $cts(core_mux) $cts(split_buffer) \
  $cts(bus_tolerance) $cts(bus_buffer_limit)]
set channel [open $build/reports/5_shift_hold_bus_clock.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
estimate_parasitics -placement

repair_timing -hold -hold_margin $cts(shift_hold_margin)
detailed_placement
check_placement -verbose
global_connect
write_stage $build/5_shift_hold.odb
