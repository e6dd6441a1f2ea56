source flow/setup.tcl

# One session a mode, because OpenSTA keeps case analysis across read_sdc.
set mode $::env(SIGNOFF_MODE)
set odb $::env(CLOCK_SLEW_DB)
set spef_prefix $::env(CLOCK_SLEW_SPEF_PREFIX)
set sdc $::env(CLOCK_SLEW_SDC)
set out $::env(CLOCK_SLEW_OUT)
foreach name $::env(CLOCK_SLEW_VARS) {
  set ::$name $::env($name)
}
set ::clock_tree_built 1

# LIMITS AS APPLIED
# The timer's slew limit setters are wrapped, so that the table holds the
# limits that the SDC applied in this mode, whatever file or branch set them.
set limits {}
foreach setter {set_slew_limit_clk set_slew_limit_cell set_slew_limit_port} {
  rename ::sta::$setter ::sta::${setter}_timer
}
proc ::sta::set_slew_limit_clk {clock edges path_type min_max slew} {
  lappend ::limits [list clock [get_name $clock] $edges $path_type $min_max $slew [info script]]
  ::sta::set_slew_limit_clk_timer $clock $edges $path_type $min_max $slew
}
proc ::sta::set_slew_limit_cell {cell min_max slew} {
  lappend ::limits [list design [get_name $cell] rise_fall all $min_max $slew [info script]]
  ::sta::set_slew_limit_cell_timer $cell $min_max $slew
}
proc ::sta::set_slew_limit_port {port min_max slew} {
  lappend ::limits [list port [get_name $port] rise_fall all $min_max $slew [info script]]
  ::sta::set_slew_limit_port_timer $port $min_max $slew
}

define_corners {*}$common(corners)
foreach corner $common(corners) {
  foreach lib $common(lib,$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $odb
foreach file $sdc {
  read_sdc $file
}
# Without -name the parasitics take the corner's name. With -name the
# corner's delay calculation does not use them, though they read as annotated.
foreach corner $common(corners) {
  read_spef -corner $corner $spef_prefix$corner.spef
}

set channel [open $out w]
puts $channel [join [list mode $mode $common(corners)] \t]
foreach limit $limits {
  lassign $limit kind object edges path_type min_max slew file
  puts $channel [join [list limit $kind $object $edges $path_type $min_max [expr {$slew * 1e9}] $file] \t]
}

# CLOCK NETWORK
# Every instance pin on a net of a clock: the tree's buffers, inverters,
# gates and muxes, antenna diodes, and the clock pins of registers, latches
# and macros.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set nets [sta::find_all_clk_nets]
if {[llength $nets] == 0} {
  error "no clock nets in mode $mode"
}
set pins {}
set drivers {}
foreach net $nets {
  set driver {}
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      set box [$bterm getBBox]
      set driver [list [$bterm getName] port [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set location [$inst getLocation]
      set driver [list $name [$master getName] [expr {[lindex $location 0] / double($micron)}] \
        [expr {[lindex $location 1] / double($micron)}]]
      set kind driver
    } else {
      incr loads
      if {[$master getType] eq "BLOCK"} {
        set kind macro
      } elseif {[$master getType] eq "CORE_ANTENNACELL" || [string match *antenna* [$master getName]]} {
        set kind diode
      } elseif {[get_property [sta::find_pin $name] is_register_clock]} {
        set kind register
      } else {
        set kind tree
      }
    }
    lappend pins [list $name $kind [$net getName] [$master getName]]
  }
  if {[llength $driver] == 0} {
    error "clock net [$net getName] has no driver"
  }
  puts $channel [join [list net [$net getName] {*}$driver $loads] \t]
  lappend drivers [lindex $driver 0]
}
foreach pin $pins {
  puts $channel [join [list pin {*}$pin] \t]
}

# ANNOTATION
# A clock net without parasitics is timed as a bare pin load, so its slew
# reads low. The timer's report names the parasitics after the corner.
foreach corner $common(corners) {
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
    error "parasitic annotation at $corner not reported: $report"
  }
  set unannotated {}
  foreach line [split $report \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend unannotated $name
    }
  }
  set missing [lmap name $drivers {expr {$name in $unannotated ? $name : [continue]}}]
  if {[llength $missing] > 0} {
    error "clock nets not fully annotated at $corner, driven by: [join $missing {, }]"
  }
  foreach net $nets {
    set capacitance [[sta::find_net [$net getName]] wire_capacitance $corner max]
    if {!($capacitance > 0.0)} {
      error "clock net [$net getName] has no wire capacitance at $corner"
    }
    puts $channel [join [list wire $corner [$net getName] [expr {$capacitance * 1e12}]] \t]
  }
  puts $channel [join [list annotated $corner [llength $nets]] \t]
}

# SLEWS
foreach corner $common(corners) {
  array set keys [list -corner $corner]
  set scenes [sta::parse_scenes_or_all keys]
  foreach pin $pins {
    set name [lindex $pin 0]
    set slews {}
    foreach edge {rise fall} {
      set worst ""
      foreach vertex [[sta::find_pin $name] vertices] {
        set slew [$vertex slew_scenes_string $edge $scenes max 0 5]
        if {![string is double -strict $slew] || $slew <= 0.0} {
          error "slew at $name ($edge, $corner) not read: '$slew'"
        }
        if {$worst eq "" || $slew > $worst} {
          set worst $slew
        }
      }
      if {$worst eq ""} {
        error "no timing vertex at $name"
      }
      lappend slews $worst
    }
    puts $channel [join [list slew $corner $name {*}$slews] \t]
  }
}
puts $channel "end"
close $channel
