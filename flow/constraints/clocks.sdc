# MODE
# Sign-off names the mode. The flow names none and leaves scan_en and test
# mode free, so that one run repairs functional and shift paths together.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set ::constraints_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set ::constraints_mode $::SIGNOFF_MODE
} else {
  set ::constraints_mode flow
}
if {$::constraints_mode ni {flow func shift capture bist}} {
  error "unknown constraints mode $::constraints_mode"
}

# CLOCKS
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name bus_clk -period 10.0 [get_ports bus_clk]
create_clock -name tck -period 40.0 [get_ports tck]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks bus_clk]
set_clock_uncertainty -setup 1.20 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CLOCK TRANSITION
# Sign-off holds clock pins to 150 ps at the typical corner. At equal load
# the slow library's buffers switch 1.54 to 1.64 times as slowly, and slow
# extraction is 12% heavier, so that edge is 0.28 ns at slow. The limit holds
# every pin of the clock network in every mode.
set_max_transition -clock_path 0.28 [all_clocks]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
