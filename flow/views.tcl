source flow/setup.tcl
source flow/design.tcl

set build [setting build build/regent_sfe]
set views [setting views(dir) $build/views]
set database [setting views(db) $build/8_final.odb]
set corner [setting views(corner) slow]
if {$corner ni $common(corners)} {
  error "views: corner $corner is none of $common(corners)"
}
file mkdir $views
set_thread_count [setting views(threads) 4]

# LIBRARIES
# Only this session's corner is loaded. With both loaded, the fast model
# takes the slow corner's clock-to-output delays.
define_corners $corner
foreach lib $common(lib,$corner) {
  read_liberty -corner $corner $lib
}
read_db $database
set top [[ord::get_db_block] getName]

# PARASITICS
# The kit has one calibrated rule set, the flow's. Each corner scales its
# capacitance as sign-off does, by 1.12 at slow and 0.88 at fast. The kit's
# uncalibrated min and max rules were not used: on this block they gave 2.6
# and 3.3 times the calibrated total capacitance.
set cap_scale [dict get {slow 1.12 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $common(platform)/IHP_rcx_patterns.rules
adjust_rc -cc_factor $cap_scale -gndc_factor $cap_scale
write_spef $views/${top}_$corner.spef.tmp
file rename -force $views/${top}_$corner.spef.tmp $views/${top}_$corner.spef
read_spef -corner $corner $views/${top}_$corner.spef

# CONSTRAINTS
# Functional mode with the built tree. Driving cells are held back while the
# model is written, because write_timing_model would count a port's driving
# cell into every arc from that port, the clock ports included. They are set
# again before the SDC is written.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set design [read_design [setting design_json design.json]]
set held_drivers {}
rename ::set_driving_cell {}
proc ::set_driving_cell {args} {
  lappend ::held_drivers $args
}
foreach sdc [design_sdc $design] {
  read_sdc $sdc
}
rename ::set_driving_cell {}
namespace eval :: {
  namespace import ::sta::set_driving_cell
}
if {[llength $held_drivers] == 0} {
  error "views: the SDC sets no driving cell, so the held drivers were not seen"
}

# TIMING MODEL
set model $views/${top}_$corner.lib
write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top $model.tmp

# The model gives the supply ports as plain inputs, which a top would time
# as signal ports, so they are rewritten as pg_pins with a voltage map.
set channel [open $model.tmp]
set liberty [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $liberty -> voltage]} {
  error "views: $model.tmp has no nom_voltage"
}
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pin_group [format {pin\("%s"\)\s*\{\s*direction\s*:\s*input;\s*capacitance\s*:\s*[0-9.]+;\s*\}} $name]
  set pg_pin "pg_pin(\"$name\") {\n      pg_type : primary_[string tolower $type];\n      voltage_name : $name;\n    }"
  if {[regsub $pin_group $liberty $pg_pin liberty] != 1} {
    error "views: supply $name is not a plain input in $model.tmp"
  }
  lappend supplies "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
}
if {[llength $supplies] == 0} {
  error "views: the block has no supply ports"
}
regsub {nom_voltage\s*:\s*[0-9.]+;\n} $liberty "&[join $supplies \n]\n" liberty
set channel [open $model.tmp w]
puts -nonewline $channel $liberty
close $channel
file rename -force $model.tmp $model

if {$corner ne "slow"} {
  exit
}

# SDC
foreach driver $held_drivers {
  set_driving_cell {*}$driver
}
write_sdc -no_timestamp $views/$top.sdc

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# NETLISTS
# Fill cells stay only in the powered netlist, which is the one for LVS.
write_verilog -remove_cells $final(fill_cells) $views/$top.v
write_verilog -include_pwr_gnd $views/${top}_pwr.v
