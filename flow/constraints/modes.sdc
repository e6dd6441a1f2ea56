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
