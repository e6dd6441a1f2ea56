source flow/setup.tcl

set build [setting build build/regent_sfe]
set views [setting views(dir) $build/views]
set top $common(design)
set expected_clocks {bus_clk core_clk tck}
set failed {}
set fault_count 0

proc fail {item message} {
  global failed fault_count
  if {$item ni $failed} {
    lappend failed $item
  }
  incr fault_count
  puts "FAIL $item: $message"
}

proc pass {item message} {
  puts "PASS $item: $message"
}

# A command's error becomes a failure of the view, so that the script goes
# on to the other views.
proc try_read {item command} {
  if {[catch {uplevel 1 $command} message]} {
    fail $item "[lindex $command 0] stopped: $message"
    return 0
  }
  return 1
}

# Case values of scan_en and the test mode register in each mode, and the
# clocks that the port delays count from
set modes {
  func {0 0 {bus_clk core_clk tck}}
  shift {1 1 tck}
  capture {0 1 {bus_clk core_clk tck}}
  bist {0 0 {bus_clk core_clk tck}}
}

# FILES
set files [dict create \
  lef $top.lef \
  netlist $top.v \
  netlist_powered ${top}_pwr.v \
  scan ${top}_scan.txt \
  gds $top.gds]
foreach corner $common(corners) {
  dict set files liberty_$corner ${top}_$corner.lib
  dict set files spef_$corner ${top}_$corner.spef
}
foreach mode [dict keys $modes] {
  dict set files sdc_$mode ${top}_$mode.sdc
}
set present {}
dict for {view name} $files {
  set item [lindex [split $view _] 0]
  set path $views/$name
  if {![file isfile $path] || [file size $path] == 0} {
    fail $item "$path is missing or empty"
  } else {
    dict set present $view $path
  }
}

# GDS
# The stream must open with a HEADER record and close with ENDLIB.
if {[dict exists $present gds]} {
  set channel [open [dict get $present gds] rb]
  set head [read $channel 4]
  seek $channel -4 end
  set tail [read $channel 4]
  close $channel
  if {$head ne "\x00\x06\x00\x02" || $tail ne "\x00\x04\x04\x00"} {
    fail gds "[dict get $present gds] does not run from HEADER to ENDLIB"
  } else {
    pass gds "[dict get $present gds], [file size [dict get $present gds]] bytes"
  }
}

# ABSTRACT
read_lef $common(tech_lef)
read_lef $common(cell_lef)
foreach lef $common(macro_lefs) {
  read_lef $lef
}
set master NULL
if {[dict exists $present lef] && [try_read lef {read_lef [dict get $present lef]}]} {
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    fail lef "[dict get $present lef] has no macro $top"
  }
}
set lef_ports {}
if {$master ne "NULL"} {
  set lef_failures [llength $failed]
  if {[$master getType] ne "BLOCK" || [$master getWidth] <= 0 || [$master getHeight] <= 0} {
    fail lef "$top is [$master getType], [$master getWidth] by [$master getHeight]"
  }
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set shapes 0
    foreach mpin [$mterm getMPins] {
      incr shapes [llength [$mpin getGeometry]]
    }
    if {$shapes == 0} {
      fail lef "pin $name has no shape"
    }
    if {$type in {POWER GROUND}} {
      dict set supplies $name $type
    } else {
      lappend lef_ports $name
    }
  }
  if {$supplies ne {VDD POWER VSS GROUND} && $supplies ne {VSS GROUND VDD POWER}} {
    fail lef "supply pins are {$supplies}, not VDD POWER and VSS GROUND"
  }
  if {[llength $failed] == $lef_failures} {
    pass lef "$top [expr {[$master getWidth] / 1000.0}] by [expr {[$master getHeight] / 1000.0}] um, [llength $lef_ports] signal pins, supplies VDD and VSS"
  }
}

# CELL LIBRARIES
define_corners {*}$common(corners)
foreach corner $common(corners) {
  foreach lib $common(lib,$corner) {
    read_liberty -corner $corner $lib
  }
}

# NETLISTS
# The powered netlist is parsed first, then replaced by the plain one,
# which is linked for the SPEF and the SDC.
if {[dict exists $present netlist_powered] \
  && [try_read netlist {read_verilog [dict get $present netlist_powered]}]} {
  pass netlist "[dict get $present netlist_powered] parsed"
}
set linked 0
set netlist_ports {}
if {[dict exists $present netlist] && [try_read netlist {read_verilog [dict get $present netlist]}] \
  && [try_read netlist {link_design $top}]} {
  set linked 1
  set block [ord::get_db_block]
  set ports [lsort [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
  }]]
  set netlist_ports $ports
  set fill [llength [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in $final(fill_cells) ? $inst : [continue]}
  }]]
  if {$master ne "NULL" && $ports ne [lsort $lef_ports]} {
    fail netlist "[dict get $present netlist] ports differ from the abstract's"
  } elseif {$fill > 0} {
    fail netlist "[dict get $present netlist] holds $fill fill cells"
  } else {
    pass netlist "[dict get $present netlist], [llength [$block getInsts]] instances, [llength $ports] ports"
  }
}

# PARASITICS
foreach corner $common(corners) {
  if {!$linked || ![dict exists $present spef_$corner]} {
    puts "UNCHECKED spef: $corner, with no linked netlist or no file"
    continue
  }
  set path [dict get $present spef_$corner]
  if {![try_read spef {read_spef -corner $corner $path}]} {
    continue
  }
  # Drivers with nothing to drive, such as the tree's dummy loads, have no
  # parasitics and are left out.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> listed]} {
    fail spef "$path: no annotation count in report_parasitic_annotation"
    continue
  }
  set missing {}
  set dangling 0
  foreach {line pin} [regexp -all -inline -line {^\s+(\S+/\S+)$} $report] {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      incr dangling
    } else {
      lappend missing $pin
    }
  }
  if {[llength $missing] + $dangling != $listed} {
    fail spef "$path: $listed unannotated drivers reported, [expr {[llength $missing] + $dangling}] read"
  } elseif {[llength $missing] > 0} {
    fail spef "$path leaves [llength $missing] driven nets unannotated, first [lindex $missing 0]"
  } else {
    pass spef "$path annotates every driven net at $corner ($dangling drivers without a load)"
  }
}

# CONSTRAINTS
# Each mode's SDC is read on its own: sta::clear_sta drops the previous
# mode's constraints, which read_sdc would otherwise keep. flow/views.tcl
# closes each file with a line of its own, which a cut file lacks.
set test_mode_pin {}
if {$linked} {
  set test_mode_pin [get_pins -quiet -of_objects [get_nets -quiet test_mode] -filter "direction == output"]
}
dict for {mode expected} $modes {
  lassign $expected enable_case test_mode_case delay_clocks
  if {!$linked || ![dict exists $present sdc_$mode]} {
    puts "UNCHECKED sdc: $mode, with no linked netlist or no file"
    continue
  }
  if {[llength $test_mode_pin] != 1} {
    fail sdc "the netlist has no single driver of net test_mode for the case analysis"
    break
  }
  set path [dict get $present sdc_$mode]
  sta::clear_sta
  if {![try_read sdc {read_sdc $path}]} {
    continue
  }
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  set ideal [lmap clock [all_clocks] {expr {[get_property $clock is_propagated] ? [continue] : [get_name $clock]}}]
  set cases [list [sta::pin_case_logic_value [sta::find_pin scan_en]] [sta::pin_case_logic_value $test_mode_pin]]
  set channel [open $path]
  set text [read $channel]
  close $channel
  set driven [regexp -all -inline -line {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $text]
  set loaded [regexp -all -inline -line {^set_load .*\[get_ports \{([^\}]+)\}\]$} $text]
  set driven [lmap {line port} $driven {set port}]
  set loaded [lmap {line port} $loaded {set port}]
  set references [regexp -all -inline -line {^set_(?:in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\]} $text]
  set references [lsort -unique [lmap {line clock} $references {set clock}]]
  set inputs [lmap port [all_inputs] {get_name $port}]
  set outputs [lmap port [all_outputs] {get_name $port}]
  set undriven [lmap port $inputs {expr {$port in $driven ? [continue] : $port}}]
  set unloaded [lmap port $outputs {expr {$port in $loaded ? [continue] : $port}}]
  if {![regexp "\n# End of the $mode mode constraints\n\$" $text]} {
    fail sdc "$path lacks its closing line"
  } elseif {$clocks ne $expected_clocks} {
    fail sdc "$path defines clocks {$clocks}"
  } elseif {[llength $ideal] > 0} {
    fail sdc "$path leaves clocks {$ideal} ideal"
  } elseif {$cases ne [list $enable_case $test_mode_case]} {
    fail sdc "$path holds scan_en and test mode at {$cases}, the $mode mode at {$enable_case $test_mode_case}"
  } elseif {$references ne $delay_clocks} {
    fail sdc "$path counts port delays from {$references}, the $mode mode from {$delay_clocks}"
  } elseif {[llength $undriven] + [llength $unloaded] > 0} {
    fail sdc "$path has no driving cell on [llength $undriven] inputs and no load on [llength $unloaded] outputs"
  } else {
    pass sdc "$path, $mode mode: scan_en $enable_case, test mode $test_mode_case, clocks $clocks propagated, port delays from $references, every port driven or loaded"
  }
}

# SCAN CHAINS
# The chain definition is read back against the plain netlist: its
# protocol records, and each chain's ports, length, registers and lockup
# latches.
if {!$linked || ![dict exists $present scan]} {
  puts "UNCHECKED scan: no linked netlist or no file"
} else {
  set path [dict get $present scan]
  set faults_before $fault_count
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [string map {\\ ""} [$inst getName]] [$inst getMaster]
  }
  set records {}
  set chains {}
  set chain ""
  set channel [open $path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^(#|\s*$)} $line]} {
      continue
    }
    if {[regexp {^(design|test_mode|hold|scan_enable|enable_change|shift_clock|shift_hold|capture_clock) } $line -> record]} {
      dict lappend records $record [string range $line [string length $record]+1 end]
    } elseif {[regexp {^chain (\d+) in (\S+) out (\S+) length (\d+) cycles (\d+)$} $line -> chain port_in port_out length cycles]} {
      if {$chain != [dict size $chains] || $port_in ne "scan_in\[$chain\]" || $port_out ne "scan_out\[$chain\]"} {
        fail scan "$path line $number: chain $chain with ports $port_in and $port_out out of order"
      }
      dict set chains $chain [list $length $cycles 0]
    } elseif {$chain ne "" && [regexp {^  (\d+) (\S+) (\S+) (rise|fall)$} $line -> position name clock]} {
      lassign [dict get $chains $chain] length cycles count
      incr count
      dict set chains $chain [list $length $cycles $count]
      if {$position != $count} {
        fail scan "$path line $number: position $position where $count was due"
      } elseif {$clock ni $expected_clocks} {
        fail scan "$path line $number: $name on clock $clock"
      } elseif {![dict exists $masters $name] || [[dict get $masters $name] findMTerm SCD] eq "NULL"} {
        fail scan "$path line $number: $name is no scan register of the netlist"
      }
    } elseif {$chain ne "" && [regexp {^  lockup (\S+) after (\d+) (\S+)$} $line -> name after]} {
      if {$after != [lindex [dict get $chains $chain] 2]} {
        fail scan "$path line $number: lockup $name after $after stands elsewhere"
      } elseif {![dict exists $masters $name] || [[dict get $masters $name] getName] ne $scan(lockup)} {
        fail scan "$path line $number: $name is no $scan(lockup) of the netlist"
      }
    } else {
      fail scan "$path line $number not understood: [string range $line 0 79]"
    }
    # A damaged file is reported by its first few faults
    if {$fault_count > $faults_before + 5} {
      break
    }
  }
  close $channel
  foreach record {design test_mode hold scan_enable enable_change shift_clock shift_hold capture_clock} {
    if {![dict exists $records $record]} {
      fail scan "$path gives no $record"
    }
  }
  if {[dict exists $records design] && [dict get $records design] ne [list $top]} {
    fail scan "$path is for design [dict get $records design]"
  }
  set ports [llength [get_ports -quiet scan_in*]]
  if {[dict size $chains] != $ports} {
    fail scan "$path defines [dict size $chains] chains for $ports scan_in ports"
  }
  dict for {chain figures} $chains {
    lassign $figures length cycles count
    if {$count != $length || $cycles ni [list $length [expr {$length - 1}]]} {
      fail scan "$path chain $chain gives length $length and $cycles cycles and lists $count registers"
    }
  }
  if {"scan" ni $failed} {
    set lengths [lmap {chain figures} $chains {lindex $figures 0}]
    pass scan "$path, [dict size $chains] chains of [lsort -unique -integer $lengths] registers, protocol records complete"
  }
}

# TIMING MODELS
# Read after the link, because a model cell that bears the top's name in
# one corner only stops link_design.
foreach corner $common(corners) {
  if {![dict exists $present liberty_$corner]} {
    continue
  }
  set path [dict get $present liberty_$corner]
  if {![try_read liberty {read_liberty -corner $corner $path}]} {
    continue
  }
  set cell [get_lib_cells -quiet ${top}_$corner/$top]
  if {$cell eq ""} {
    fail liberty "$path has no cell ${top}_$corner/$top"
    continue
  }
  set names [lmap pin [get_lib_pins -quiet ${top}_$corner/$top/*] {get_name $pin}]
  set buses [lsort -unique [lmap name $names {
    expr {[regexp {^(.*)\[\d+\]$} $name -> bus] ? $bus : [continue]}
  }]]
  set ports [lsort [lmap name $names {expr {$name in $buses ? [continue] : $name}}]]
  set arcs [llength [lindex [get_timing_edges -of_objects $cell] 0]]
  set clocks [lmap pin [get_lib_pins -quiet ${top}_$corner/$top/*] {
    expr {[get_property $pin is_clock] ? [get_name $pin] : [continue]}
  }]
  # The model must be characterized at its corner's voltage and temperature.
  set channel [open $path]
  set text [read $channel]
  close $channel
  set channel [open [lindex $common(lib,$corner) 0]]
  set kit [read $channel]
  close $channel
  set conditions {}
  foreach key {nom_voltage nom_temperature} {
    regexp "$key\\s*:\\s*(\[-0-9.\]+)" $text -> model_value
    regexp "$key\\s*:\\s*(\[-0-9.\]+)" $kit -> kit_value
    if {![info exists model_value] || ![info exists kit_value] || $model_value != $kit_value} {
      fail liberty "$path $key differs from the $corner cell library"
    }
    lappend conditions [expr {[info exists model_value] ? $model_value : "none"}]
    unset -nocomplain model_value kit_value
  }
  if {$arcs == 0} {
    fail liberty "$path has no timing arcs"
  } elseif {[lsort $clocks] ne $expected_clocks} {
    fail liberty "$path has clock pins {$clocks}"
  } elseif {$ports ne [lsort [expr {$master ne "NULL" ? $lef_ports : $netlist_ports}]]} {
    fail liberty "$path pins differ from the abstract's or the netlist's"
  } else {
    pass liberty "$path, [llength $ports] pins, $arcs arc sets, [lindex $conditions 0] V, [lindex $conditions 1] C"
  }
}

# CORNER ORDER
# Each corner's model is written in a session of its own, since with
# several corners loaded the faster model takes the slower corner's
# clock-to-output delays and latencies and hides hold misses at the top.
# Every pin's largest cell delay (clock-to-output, clock tree path) must
# therefore fall from the slow model to the typical one and from that to
# the fast one. The tables are read from the text: a values line that
# does not parse fails the model.
proc cell_delays {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set delays {}
  set pin ""
  set table 0
  set values ""
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
      set table 1
      continue
    }
    if {!$table} {
      continue
    }
    if {$values eq "" && ![regexp {^\s*values\s*\(} $line]} {
      continue
    }
    append values " " $line
    if {![regexp {\)\s*;\s*$} $line]} {
      continue
    }
    if {$pin eq "" || ![regexp {^\s*values\s*\((.*)\)\s*;\s*$} $values -> body]} {
      error "$path line $number: cell delay table not understood"
    }
    foreach value [split [string map {\" "" \\ "" " " "" \t ""} $body] ,] {
      if {![string is double -strict $value]} {
        error "$path line $number: cell delay value '$value' not understood"
      }
      if {![dict exists $delays $pin] || $value > [dict get $delays $pin]} {
        dict set delays $pin $value
      }
    }
    set table 0
    set values ""
  }
  if {[dict size $delays] == 0} {
    error "$path has no cell delay table"
  }
  return $delays
}

set order {slow typ fast}
if {[lsort $order] ne [lsort $common(corners)]} {
  fail liberty "the corners are {$common(corners)}, the order check knows {$order}"
} elseif {[llength [lmap corner $order {expr {[dict exists $present liberty_$corner] ? $corner : [continue]}}]] < [llength $order]} {
  puts "UNCHECKED liberty corner order: a model is missing"
} else {
  set tables {}
  foreach corner $order {
    if {[catch {cell_delays [dict get $present liberty_$corner]} delays]} {
      fail liberty $delays
      break
    }
    dict set tables $corner $delays
  }
  if {[dict size $tables] == [llength $order]} {
    set order_failures 0
    set slow_pins [lsort [dict keys [dict get $tables slow]]]
    foreach {slower faster} {slow typ typ fast} {
      set pins [lsort [dict keys [dict get $tables $faster]]]
      if {$pins ne $slow_pins} {
        fail liberty "the $faster model has cell delays on [llength $pins] pins, the slow model on [llength $slow_pins]"
        incr order_failures
        continue
      }
      set late [lmap pin $pins {
        expr {[dict get $tables $faster $pin] < [dict get $tables $slower $pin] ? [continue] : $pin}
      }]
      if {[llength $late] > 0} {
        set pin [lindex $late 0]
        fail liberty "the $faster model's largest cell delay is not below the $slower model's on [llength $late] of [llength $pins] pins, first $pin at [dict get $tables $faster $pin] ns against [dict get $tables $slower $pin] ns"
        incr order_failures
      }
    }
    if {$order_failures == 0} {
      set worst [lmap corner $order {
        tcl::mathfunc::max {*}[dict values [dict get $tables $corner]]
      }]
      pass liberty "cell delays fall from slow to typ to fast on all [llength $slow_pins] pins, largest [join $worst { / }] ns"
    }
  }
}

if {[llength $failed] > 0} {
  puts "FAIL views: [join $failed {, }] failed in $views"
  exit 1
}
puts "PASS views: [dict size $files] files read back from $views"
