# TEST MODE REGISTER
# Synthesis names the register after its output net, and the cell type goes
# into the name, so the register is found through the net.
set test_mode_pin [get_pins -of_objects [get_nets test_mode] -filter "direction == output"]
if {[llength $test_mode_pin] != 1} {
  error "test mode: expected one driver of net test_mode, found [llength $test_mode_pin]"
}

# FUNCTIONAL AND BIST
if {$::constraints_mode in {func bist}} {
  # Scan enable is held low outside scan shift
  set_case_analysis 0 [get_ports scan_en]
  # Test mode is cleared by TRST and set only through SCAN_CTRL for scan
  set_case_analysis 0 $test_mode_pin
}

# SCAN CAPTURE
if {$::constraints_mode eq "capture"} {
  # Capture pulses each domain's own clock with scan enable low
  set_case_analysis 0 [get_ports scan_en]
  # SCAN_CTRL holds test mode for the whole scan session
  set_case_analysis 1 $test_mode_pin
}

# SCAN SHIFT
if {$::constraints_mode eq "shift"} {
  # Shift is the only mode with scan enable high
  set_case_analysis 1 [get_ports scan_en]
  # SCAN_CTRL holds test mode, so both clock muxes select TCK
  set_case_analysis 1 $test_mode_pin
}

# FLOW VIEW
# With scan enable and test mode free, bus_clk and tck both pass the bus
# clock mux, and the flow times a bus_clk launch at the chain 0 bus
# registers against a tck capture at the lockup latch behind the same mux.
# The mux passes one clock in every mode, so no sign-off mode has that
# pair: in shift both ends are on tck, in the other modes both on bus_clk.
# In run r20 the pair read -0.024 ns of hold at fast in the flow alone and
# stopped the ECO stage's final reading. The flow does not time hold from
# bus_clk to tck; the tck to tck and bus_clk to bus_clk paths at the latch
# stay timed.
if {$::constraints_mode eq "flow"} {
  set_false_path -hold -from [get_clocks bus_clk] -to [get_clocks tck]
}
