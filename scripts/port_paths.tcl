source flow/open.tcl
source scripts/path_figures.tcl

open_routed
set block [ord::get_db_block]
puts "run [file tail $build], 8_final, mode func, setup at slow"

# PORT GROUPS
# Name, budget (ns, doc/constraints.rst), from and to. The event bus hops
# between its own stages are listed with the ports because the bus crosses
# the die in three of them, and so are the register paths into the result
# and ready registers, which any move of those registers must keep.
set spectrum_inputs [get_ports {spec_tdata[*] spec_tvalid spec_tlast}]
set groups [list \
  "spectrum in" 3.3 $spectrum_inputs any \
  "spectrum ready out" 3.3 any [get_ports spec_tready] \
  "result ready in" 4.2 [get_ports res_tready] any \
  "result out" 4.2 any [get_ports {res_tdata[*] res_tvalid res_tlast}] \
  "event in" 5.0 [get_ports {evt_in[*]}] any \
  "event entry to mid" - [get_cells u_event_bus.entry_q*] [get_cells u_event_bus.mid_q*] \
  "event mid to exit" - [get_cells u_event_bus.mid_q*] [get_cells evt_out*] \
  "event out" 5.0 any [get_ports {evt_out[*]}] \
  "packer to output" - [get_cells u_packer.*] [get_cells {res_tdata* res_tvalid* res_tlast*}] \
  "ingest to ready" - [get_cells u_ingest.*] [get_cells spec_tready*]]

# Register of a path at the port's side: its end for an input, its start
# for an output
proc port_side {figures} {
  if {[string match */* [dict get $figures end]]} {
    return [list [dict get $figures end] [dict get $figures end_xy] [dict get $figures start_xy]]
  }
  return [list [dict get $figures start] [dict get $figures start_xy] [dict get $figures end_xy]]
}

puts "\nWORST PATH PER GROUP (ns and um; distance is from the pin to the register)"
puts [format "  %-19s %6s %7s %7s %6s %6s %6s %6s %8s %6s %6s %6s  %s" group budget slack path cell wire \
  far hold distance length routed stages "register (x, y)"]
foreach {group budget from to} $groups {
  set figures [worst_path $from $to]
  if {$figures eq ""} {
    error "$group: no timed path"
  }
  lassign [port_side $figures] register register_xy pin_xy
  set register [get_full_name [get_cells -of_objects [get_pins $register]]]
  set register_xy [box_xy [[sta::sta_to_db_inst [get_cells $register]] getBBox]]
  dict with figures {
    puts [format "  %-19s %6s %7.3f %7.3f %6.3f %6.3f %6.3f %6.3f %8.0f %6.0f %6.0f %6d  %s (%.0f, %.0f)" \
      $group $budget $slack [expr {$arrival - $launch}] $cell $wire $far $hold [distance $pin_xy $register_xy] \
      $length $routed $stages $register {*}$register_xy]
  }
}

# FIRST AND LAST REGISTERS
# Every register that a port of the group reaches, or that reaches it, in
# one path per endpoint: how far they stand from their pins
puts "\nREGISTERS AT THE PORTS (um)"
puts [format "  %-19s %9s %9s %9s  %s" group registers nearest farthest "register box (x0 y0 x1 y1)"]
foreach {group budget from to} $groups {
  if {$budget eq "-"} {
    continue
  }
  set arguments [list -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  if {$from ne "any"} {
    lappend arguments -from $from
  } else {
    lappend arguments -to $to
  }
  set ends {}
  foreach path [find_timing_paths {*}$arguments] {
    set points [get_property $path points]
    lappend ends [list [get_property [lindex $points 0] pin] [get_property [lindex $points end] pin]]
  }
  set nearest ""
  set farthest ""
  set xs {}
  set ys {}
  set registers {}
  foreach end $ends {
    lassign $end start finish
    if {$from ne "any"} {
      set pin $start
      set register $finish
    } else {
      set pin $finish
      set register $start
    }
    lassign [box_xy [[sta::sta_to_db_inst [get_cells -of_objects $register]] getBBox]] x y
    set gap [distance [pin_xy $pin] [list $x $y]]
    set nearest [expr {$nearest eq "" ? $gap : min($nearest, $gap)}]
    set farthest [expr {$farthest eq "" ? $gap : max($farthest, $gap)}]
    lappend xs $x
    lappend ys $y
    lappend registers [get_full_name $register]
  }
  puts [format "  %-19s %9d %9.0f %9.0f  %.0f %.0f %.0f %.0f" $group [llength [lsort -unique $registers]] \
    $nearest $farthest [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# EVENT BUS STAGES
puts "\nEVENT BUS STAGES (um)"
foreach {stage pattern} {entry u_event_bus.entry_q* mid u_event_bus.mid_q* exit evt_out*} {
  set xs {}
  set ys {}
  foreach cell [get_cells $pattern] {
    lassign [box_xy [[sta::sta_to_db_inst $cell] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set count [llength $xs]
  puts [format "  %-6s %3d registers, box %.0f %.0f %.0f %.0f, centroid %.0f %.0f" $stage $count \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys] [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
}
set die [$block getDieArea]
puts [format "  die centre x %.0f" [microns [expr {([$die xMin] + [$die xMax]) / 2.0}]]]

# STAGES OF THE TWO TIGHTEST PORT PATHS
foreach {group from} [list "result ready in" [get_ports res_tready] "spectrum in" $spectrum_inputs] {
  set path [lindex [find_timing_paths -corner slow -path_delay max -from $from] 0]
  set points {}
  foreach point [get_property $path points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  puts "\n$group: [format %.3f [get_property $path slack]] ns (arrival ns, position um, net routed um)"
  set previous ""
  foreach point $points {
    lassign $point pin arrival
    set net [db_net $pin]
    set cell [expr {[get_property $pin is_port] ? "port"
      : [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]}]
    set step [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
    puts [format "  %-42s %-22s %7.3f %+7.3f  (%4.0f, %4.0f)  %-24s %5.0f" [get_full_name $pin] $cell \
      $arrival $step {*}[pin_xy $pin] [$net getName] [routed_length $net]]
    set previous $arrival
  }
}
