source flow/setup.tcl
source flow/design.tcl

set build $::env(BUILD)
set design [read_design $::env(DESIGN_JSON)]
set top [dict get $design top]
set_thread_count $common(threads)

proc load_libraries {} {
  global common
  define_corners {*}$common(corners)
  foreach corner $common(corners) {
    foreach lib $common(lib,$corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_lef $common(tech_lef)
  read_lef $common(cell_lef)
  foreach lef $common(macro_lefs) {
    read_lef $lef
  }
}

# The flow SDC comes from design.json. Until it names one, a placeholder in
# the build folder defines the three clocks on their ports.
proc flow_sdc {} {
  global common design build
  set files [design_sdc $design]
  if {[llength $files] > 0} {
    return $files
  }
  set path $build/placeholder.sdc
  set channel [open $path w]
  foreach {clock period} $common(placeholder_clocks) {
    puts $channel "create_clock -name $clock -period $period \[get_ports $clock\]"
  }
  puts $channel "set_clock_groups -asynchronous -group core_clk -group bus_clk -group tck"
  close $channel
  return [list $path]
}

proc load_constraints {} {
  global common
  foreach sdc [flow_sdc] {
    read_sdc $sdc
  }
  set_timing_derate -early $common(derate_early)
  set_timing_derate -late $common(derate_late)
  # The SRAMs' Liberty gives A_DOUT no capacitance limit, and its tables end
  # at 0.064 pF, which sign-off takes as the limit; Gram DOUT pins drove up
  # to 0.129 pF of wire to the lanes in run r07. The flow's repair holds them
  # to the table's end.
  set_max_capacitance $common(macro_output_cap) [get_pins */A_DOUT*]
  source $common(platform)/setRC.tcl
  set_corner_rc $common(platform)/setRC.tcl
}

# Each corner's estimate takes sign-off's capacitance scale for that corner,
# so that at slow a net is timed 12% heavier, and a layer that the flow
# calibrates takes its own value.
proc set_corner_rc {file} {
  global common
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set count 0
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s.*-capacitance\s+(\S+)} $line -> command capacitance]} {
      continue
    }
    if {[regexp {\-layer\s+(\S+)} $line -> layer] && [dict exists $common(layer_capacitance) $layer]} {
      set capacitance [dict get $common(layer_capacitance) $layer]
    }
    incr count
    foreach corner $common(corners) {
      set scaled [expr {$capacitance * $common(cap_scale,$corner)}]
      eval [regsub -- {-capacitance\s+\S+} $line "-capacitance $scaled -corner $corner"]
    }
  }
  if {$count == 0} {
    error "no wire capacitance in $file"
  }
}

# Needs the routing tracks, so it follows the floorplan
proc set_routing {} {
  global route
  set_routing_layers -signal $route(min_layer)-$route(max_layer) \
    -clock $route(clock_min_layer)-$route(max_layer)
  foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc load_stage {odb} {
  load_libraries
  read_db $odb
  load_constraints
  set_routing
}

proc write_stage {odb} {
  write_db $odb.tmp
  file rename -force $odb.tmp $odb
}

# Worst and total negative slack per clock: setup at slow, hold at fast.
# An endpoint fails on a negative slack. One at exactly zero is counted
# apart: a latch that borrows time reads zero setup slack (the chain 0
# lockup latch on tck, in the flow's merged view), and that is not a miss.
proc report_clocks {stage} {
  global build
  set lines {}
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach {check corner} {max slow min fast} {
      set paths [find_timing_paths -path_group $clock -path_delay $check -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
      set tns 0.0
      set failing 0
      set zero 0
      foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0.0} {
          set tns [expr {$tns + $slack}]
          incr failing
        } else {
          incr zero
        }
      }
      set worst [find_timing_paths -path_group $clock -path_delay $check -corner $corner]
      if {[llength $worst]} {
        set wns [format %.3f [get_property [lindex $worst 0] slack]]
      } else {
        set wns none
      }
      set name [expr {$check eq "max" ? "setup" : "hold"}]
      lappend lines [format "%-10s %-6s %-5s wns %8s ns  tns %10.3f ns  failing %d  at zero %d" \
        $clock $name $corner $wns $tns $failing $zero]
    }
  }
  set channel [open $build/reports/${stage}_clocks.txt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

proc report_stage {stage} {
  global build
  report_clocks $stage
  sta::redirect_file_begin $build/reports/${stage}_electrical.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  sta::redirect_file_begin $build/reports/${stage}_paths.txt
  report_checks -corner slow -path_delay max -group_path_count 3 \
    -fields {slew cap input_pins fanout} -format full_clock_expanded
  report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded
  sta::redirect_file_end
}

# Mirroring at one thread. optimize_mirroring did not repeat at several
# threads: from one 4_place.odb on one machine, the tree stage at
# THREADS=4 mirrored 21,671 cells in one run and 21,670 in another (other
# CPU sets), and at THREADS=11 21,670; at one thread it mirrored 21,671
# at THREADS=11 and at THREADS=4 under different CPU sets and wrote the
# same database each time (runs/r20_baseline_2_0.rst, tree stage).
proc mirror_cells {} {
  global common
  set_thread_count 1
  optimize_mirroring
  set_thread_count $common(threads)
}
