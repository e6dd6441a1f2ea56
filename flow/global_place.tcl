source flow/open.tcl

load_stage $build/2_floorplan.odb
set_dont_use $common(dont_use)

# Every switching port gets its own buffer at the pin.
buffer_ports -buffer_cell $place(port_buffer)

set arguments [list -density $place(density) -pad_left $place(pad_global) -pad_right $place(pad_global) \
  -max_phi_coef $place(max_phi_coef)]
if {$place(routability_driven)} {
  lappend arguments -routability_driven
}
if {$place(timing_driven)} {
  lappend arguments -timing_driven
}
global_placement {*}$arguments

estimate_parasitics -placement
# New buffers join the supply nets.
global_connect
write_stage $build/3_global_place.odb
report_stage 3_global_place
