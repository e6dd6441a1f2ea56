# REFERENCE CLOCKS
# Budgets count from the mean clock arrival at the registers. In scan shift
# every data port is timed against TCK with the TAP's budget.
source /opt/signoff/sdc.tcl
if {$::constraints_mode eq "shift"} {
  set core [at_mean_arrival tck]
  set bus $core
  set spectrum_budget 16.0
  set result_budget 16.0
  set event_budget 16.0
} else {
  set core [at_mean_arrival core_clk]
  set bus [at_mean_arrival bus_clk]
  set spectrum_budget 3.3
  set result_budget 4.2
  set event_budget 5.0
}
set test [at_mean_arrival tck]

# OUTPUT HOLD
# The external hold at every output is zero. The flow's shift hold stage
# may ask for more at the outputs (::port_hold_margin), since port hold
# falls after that stage; sign-off never sets it.
set output_hold 0.0
if {[info exists ::port_hold_margin]} {
  set output_hold [expr {-$::port_hold_margin}]
}

# INPUT HOLD
# Zero at every input. The shift hold stage may ask for more
# (::port_input_hold_margin), since input hold in shift also falls after
# that stage and no later stage times shift; sign-off never sets it.
set input_hold 0.0
if {[info exists ::port_input_hold_margin]} {
  set input_hold [expr {-$::port_input_hold_margin}]
}

# SPECTRUM STREAM
set spectrum_inputs [get_ports {spec_tdata[*] spec_tvalid spec_tlast}]
set_input_delay {*}$core -max $spectrum_budget $spectrum_inputs
set_input_delay {*}$core -min $input_hold $spectrum_inputs
set_output_delay {*}$core -max $spectrum_budget [get_ports spec_tready]
set_output_delay {*}$core -min $output_hold [get_ports spec_tready]

# RESULT STREAM
set result_outputs [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_output_delay {*}$core -max $result_budget $result_outputs
set_output_delay {*}$core -min $output_hold $result_outputs
set_input_delay {*}$core -max $result_budget [get_ports res_tready]
set_input_delay {*}$core -min $input_hold [get_ports res_tready]

# EVENT BUS
set_input_delay {*}$bus -max $event_budget [get_ports {evt_in[*]}]
set_input_delay {*}$bus -min $input_hold [get_ports {evt_in[*]}]
set_output_delay {*}$bus -max $event_budget [get_ports {evt_out[*]}]
set_output_delay {*}$bus -min $output_hold [get_ports {evt_out[*]}]

# TAP
# TDO and its enable leave on the falling edge of TCK and are sampled on the
# rising one, which leaves them half a period less the budget.
set_input_delay {*}$test -max 16.0 [get_ports {tms tdi}]
set_input_delay {*}$test -min $input_hold [get_ports {tms tdi}]
set_output_delay {*}$test -max 16.0 [get_ports {tdo tdo_en}]
set_output_delay {*}$test -min $output_hold [get_ports {tdo tdo_en}]

# SCAN
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$test -max 16.0 $scan_inputs
set_input_delay {*}$test -min $input_hold $scan_inputs
set_output_delay {*}$test -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$test -min $output_hold [get_ports {scan_out[*]}]
