source flow/setup.tcl
source flow/design.tcl

set build [setting build build/regent_sfe]
set views [setting views(dir) $build/views]
set database [setting views(db) $build/8_final.odb]

# A session writes either one corner's model and SPEF, or one mode's SDC.
# The mode SDCs take their reference pins at the slow corner, from the
# slow session's SPEF.
set corner [setting views(corner) ""]
set mode [setting views(mode) ""]
set modes {func shift capture bist}
set sdc_corner slow
if {($corner eq "") == ($mode eq "")} {
  error "views: name either a corner (VIEWS_CORNER) or a mode (VIEWS_MODE)"
}
if {$mode ne ""} {
  if {$mode ni $modes} {
    error "views: mode $mode is none of $modes"
  }
  set corner $sdc_corner
}
if {$corner ni $common(corners)} {
  error "views: corner $corner is none of $common(corners)"
}
file mkdir $views
set_thread_count [setting views(threads) 4]

# LIBRARIES
# Only this session's corner is loaded. With two loaded, the faster model
# takes the slow corner's clock-to-output delays.
define_corners $corner
foreach lib $common(lib,$corner) {
  read_liberty -corner $corner $lib
}
read_db $database
set top [[ord::get_db_block] getName]
set design [read_design [setting design_json design.json]]
set ::clock_tree_built 1

# PARASITICS
# The kit has one calibrated rule set, the flow's. Each corner scales its
# capacitance as sign-off does (common(cap_scale,CORNER), 1.12 at slow and
# 0.88 at fast). The kit's uncalibrated min and max rules were not used: on
# this block they gave 2.6 and 3.3 times the calibrated total capacitance.
set spef $views/${top}_$corner.spef
if {$mode eq ""} {
  if {![info exists common(cap_scale,$corner)]} {
    error "views: flow/setup.tcl gives no common(cap_scale,$corner)"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $common(platform)/IHP_rcx_patterns.rules
  adjust_rc -cc_factor $common(cap_scale,$corner) -gndc_factor $common(cap_scale,$corner)
  write_spef $spef.tmp
  file rename -force $spef.tmp $spef
}
read_spef -corner $corner $spef

# MODE SDC
# The flow SDC as sign-off reads it in this mode, so the file holds the
# mode's case analysis, its port budgets and the reference pins measured on
# this layout.
if {$mode ne ""} {
  set ::env(SIGNOFF_MODE) $mode
  foreach sdc [design_sdc $design] {
    read_sdc $sdc
  }
  set path $views/${top}_$mode.sdc
  write_sdc -no_timestamp $path.tmp

  # A closing line, so that a reader can tell a whole file from a cut one
  set channel [open $path.tmp a]
  puts $channel "# End of the $mode mode constraints"
  close $channel
  file rename -force $path.tmp $path
  exit
}

# CONSTRAINTS
# Functional mode. Driving cells are held back while the model is written,
# because write_timing_model would count a port's driving cell into every
# arc from that port, the clock ports included.
set ::env(SIGNOFF_MODE) func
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

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# NETLISTS
# Fill cells stay only in the powered netlist, which is the one for LVS.
write_verilog -remove_cells $final(fill_cells) $views/$top.v
write_verilog -include_pwr_gnd $views/${top}_pwr.v

# SCAN CHAINS
# Traced in the routed database from each scan_in port to its scan_out port,
# through the buffers and delay cells that repair put on the chain.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "scan chains: net [$net getName] has no driver"
}

# The clock port and edge of a register. A clock mux is passed through its
# functional input, since that clock is the register's capture clock.
proc register_clock {inst} {
  global scan clock_at
  set start [[$inst findITerm CLK] getNet]
  if {[info exists clock_at($start)]} {
    return $clock_at($start)
  }
  set net $start
  set edge rise
  for {set depth 0} {$depth < 200} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [set clock_at($start) [list [[lindex $bterms 0] getName] $edge]]
    }
    set driver [driver_of $net]
    set master [[$driver getMaster] getName]
    if {[dict exists $scan(clock_muxes) [$driver getName]]} {
      set net [[$driver findITerm A0] getNet]
    } elseif {[string match sg13g2_inv* $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      error "scan chains: clock of [$inst getName] passes [$driver getName] ($master)"
    }
  }
  error "scan chains: clock of [$inst getName] traced through $depth cells"
}

# The scan inputs and scan_out ports reached from a net through buffers
proc chain_loads {net} {
  global scan
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [$master findMTerm SCE] ne "NULL"} {
        lappend found [list register $inst]
      } elseif {$pin eq "D" && [$master getName] eq $scan(lockup)} {
        lappend found [list lockup $inst]
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# Instance names as the netlist gives them, without the Verilog escape
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

set clock_periods {}
foreach clock [dict get $design clocks] {
  dict set clock_periods [dict get $clock port] [dict get $clock period_ns]
}

# Shift cycles from scan_in to the last register. Inputs change 16 ns after
# the rising edge of tck and outputs are strobed 4 ns before the next one,
# within the 16 ns port budgets of the shift mode. A falling-edge register
# right behind scan_in therefore takes its bit in the same cycle, and its
# chain needs one cycle fewer than it has registers.
set shift_period [dict get $clock_periods tck]
set shift_input 16.0
set shift_strobe 36.0
set capture_clocks {}

set chain_count 0
set chain_lines {}
set traced {}
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  set chain $chain_count
  incr chain_count
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set lines {}
  set position 0
  set time $shift_input
  set previous_clock ""
  while {1} {
    set found [chain_loads $net]
    if {[llength $found] != 1} {
      error "scan chains: chain $chain reaches {$found} after position $position"
    }
    lassign [lindex $found 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        error "scan chains: chain $chain ends at port $item"
      }
      break
    }
    if {[dict exists $traced $item]} {
      error "scan chains: chain $chain meets [plain_name $item] a second time"
    }
    dict set traced $item $chain
    if {$kind eq "lockup"} {
      lappend lines "  lockup [plain_name $item] after $position $previous_clock"
    } else {
      lassign [register_clock $item] clock edge
      dict set capture_clocks $clock 1
      incr position
      set phase [expr {$edge eq "rise" ? 0.0 : $shift_period / 2}]
      set time [expr {(floor(($time - $phase) / $shift_period) + 1) * $shift_period + $phase}]
      lappend lines "  $position [plain_name $item] $clock $edge"
      set previous_clock $clock
    }
    set net [[$item findITerm Q] getNet]
  }
  set cycles [expr {int(floor($time / $shift_period))}]
  lappend chain_lines "" "chain $chain in scan_in\[$chain\] out scan_out\[$chain\] length $position cycles $cycles" {*}$lines
}
if {$chain_count == 0} {
  error "scan chains: the block has no scan_in ports"
}

# Every other scan register must have its scan input tied
set off_chain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [dict exists $traced $inst]} {
    continue
  }
  set tie [driver_of [[$inst findITerm SCD] getNet]]
  if {[lindex $synth(tie_lo) 0] ne [[$tie getMaster] getName]} {
    error "scan chains: [plain_name $inst] is on no chain and its scan input is not tied low"
  }
  incr off_chain
}

# PROTOCOL
# SCAN_CTRL is TAP instruction 1000, and its one-bit register sets test
# mode. Capture pulses each clock that the chains' registers take, once,
# at its own period.
set protocol [list \
  "test_mode instruction 1000 data 1" \
  "hold trst_n 1 tms 0" \
  "scan_enable scan_en shift 1 capture 0" \
  "enable_change [join [lmap clock [dict keys $clock_periods] {list $clock 0}]]" \
  "shift_clock tck period $shift_period input $shift_input strobe $shift_strobe" \
  "shift_hold core_rst_n 1 bus_rst_n 1"]
foreach clock [dict keys $clock_periods] {
  if {[dict exists $capture_clocks $clock]} {
    lappend protocol "capture_clock $clock period [dict get $clock_periods $clock] pulses 1"
  }
}
foreach port {trst_n tms scan_en core_rst_n bus_rst_n} {
  if {[$block findBTerm $port] eq "NULL"} {
    error "scan chains: the protocol names port $port, which the block lacks"
  }
}

set path $views/${top}_scan.txt
set channel [open $path.tmp w]
puts $channel "# Scan chains of $top, traced by flow/views.tcl in [file tail $database]; format in doc/scan.rst"
puts $channel "design $top"
puts $channel [join $protocol \n]
puts $channel [join $chain_lines \n]
close $channel
file rename -force $path.tmp $path
puts "SCAN CHAINS\n  $chain_count chains, [dict size $traced] registers and lockup latches on them, $off_chain scan registers off them with a tied scan input"
