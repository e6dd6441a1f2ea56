# Routed database of the run in BUILD, timed in mode func with its own
# extraction at the slow and fast corners
proc open_routed {} {
  global build
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  load_stage $build/8_final.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $build/8_final_$corner.spef
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Centre of a box, a pin or a port in um
proc box_xy {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc pin_xy {pin} {
  if {[get_property $pin is_port]} {
    return [box_xy [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]]
  }
  return [box_xy [[sta::sta_to_db_pin $pin] getBBox]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Routed length of a net in um, vias left out. dbWire's own length is not
# readable from Tcl, so the wire is decoded point by point.
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set last ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set total [expr {$total + abs([lindex $point 0] - [lindex $last 0])
          + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [microns $total]
}

proc db_net {pin} {
  if {[get_property $pin is_port]} {
    return [[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet]
  }
  return [[sta::sta_to_db_pin $pin] getNet]
}

# Figures of one setup path at slow. A driver's step counts as cell delay
# and a load's step as wire delay, and the launch register's clock to output
# is a cell delay. Far is the time spent in stages whose net is routed over
# more than 100 um, driver and wire, and hold the time in delay cells, whose
# own delay is not counted as far. Length
# is the sum of driver to load distances along the path; routed is the
# routed length of every net on it, branches included. The path's points are
# read before any other query, because a new search frees the path.
proc path_figures {path_end} {
  set slack [get_property $path_end slack]
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  lassign [lindex $points 0] first launch
  lassign [lindex $points end] last arrival
  set cell 0.0
  if {![get_property $first is_port]} {
    set inst [get_full_name [get_cells -of_objects $first]]
    foreach name {CLK GATE A_CLK} {
      set clock_pin [get_pins -quiet $inst/$name]
      if {[llength $clock_pin] == 1} {
        set clock_arrival [get_property $clock_pin arrival_max_rise]
        set cell [expr {$launch - $clock_arrival}]
        set launch $clock_arrival
        break
      }
    }
  }
  set wire 0.0
  set far 0.0
  set hold 0.0
  set length 0.0
  set routed 0.0
  set stages 0
  set driver_step $cell
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    lassign $point pin time
    set step [expr {$time - [lindex $previous 1]}]
    set direction [get_property $pin direction]
    if {[get_property $pin is_port] ? $direction eq "output" : $direction eq "input"} {
      set wire [expr {$wire + $step}]
      set length [expr {$length + [distance [pin_xy [lindex $previous 0]] [pin_xy $pin]]}]
      set net [db_net $pin]
      set net_length [expr {$net eq "NULL" ? 0.0 : [routed_length $net]}]
      set routed [expr {$routed + $net_length}]
      if {$net_length > 100.0} {
        set far [expr {$far + $driver_step + $step}]
      }
      incr stages
    } else {
      set cell [expr {$cell + $step}]
      set driver_step $step
      if {[string match sg13g2_dlygate* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
        set hold [expr {$hold + $step}]
        set driver_step 0.0
      }
    }
    set previous $point
  }
  return [dict create slack $slack start [get_full_name $first] end [get_full_name $last] \
    start_xy [pin_xy $first] end_xy [pin_xy $last] span [distance [pin_xy $first] [pin_xy $last]] \
    launch $launch arrival $arrival cell $cell wire $wire far $far hold $hold length $length \
    routed $routed stages $stages]
}

# Worst setup path at slow between two sets, either of which may be "any",
# or "" when no path is timed
proc worst_path {from to} {
  set arguments [list -corner slow -path_delay max -group_path_count 1]
  foreach {option objects} [list -from $from -to $to] {
    if {$objects eq "any"} {
      continue
    }
    if {[llength $objects] == 0} {
      error "worst_path: empty $option set"
    }
    lappend arguments $option $objects
  }
  set worst ""
  set worst_slack ""
  foreach path [find_timing_paths {*}$arguments] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst_slack} {
      set worst $path
      set worst_slack $slack
    }
  }
  if {$worst eq ""} {
    return ""
  }
  return [path_figures $worst]
}
