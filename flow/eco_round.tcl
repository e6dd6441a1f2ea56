source flow/open.tcl
source flow/eco_extract.tcl

# One ECO round in a session of its own: repair on the extracted wires of
# ECO_INPUT, route what changed, and write 7_eco_roundN.odb with the count
# of changed cells in reports/7_eco_roundN_changes.txt. A second round in
# the first one's session stopped in repair_timing (RSZ-0074, run r09),
# building a net's tree from the incremental global routes that the first
# round had left.
set ::clock_tree_built 1
set round $::env(ECO_ROUND)
set input $::env(ECO_INPUT)
load_stage $input
set_dont_use $common(dont_use)
set_dont_use $eco(dont_use)
set block [ord::get_db_block]
source flow/far_loads.tcl
source flow/clock_slew.tcl
source flow/eco_clock.tcl
source flow/port_clock.tcl
set clock_transition [sdc_clock_transition [glob flow/constraints/*.sdc]]

extract_corners $input 7_eco_round$round
report_stage 7_eco_round$round

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# A repair that stops on a net whose global route misses one of its pins
# (RSZ-0074) is reported, and the round goes on without it. Any other error
# stops the round. The step is named by its first word, taken as text: a
# command that holds {*} (the setup repair) is not a well-formed Tcl list,
# and lindex on it raised an error in place of the report.
proc round_step {command} {
  if {[catch {uplevel 1 $command} message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message $::errorInfo
    }
    regexp {^\s*(\S+)} $command -> step
    puts "eco round: $step stopped on RSZ-0074: $message"
  }
}

# Cells that are new or have another master since $state, and nets on
# the pins of those and of moved cells. Unchanged cells are locked around
# legalization, so that only new and resized cells move.
proc changed_cells {state} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $state $name] || [lindex [dict get $state $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc legalize_changed {state} {
  set block [ord::get_db_block]
  set changed [changed_cells $state]
  foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_connect
}

proc touched_nets {state} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [concat [changed_cells $state] [lmap name [dict keys $state] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation]] eq [dict get $state $name]} {
        continue
      }
      set inst
    }]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set before [cell_state]
set port_nets [dict create]
set port_moves 0

# CLOCK EDGES FIRST
# The clock step goes first, in an incremental routing of its own, so that
# the timing repair below times its buffers: new buffers and leaves moved to
# on-time parents (flow/port_clock.tcl). Only new buffers: a master swapped
# under incremental routing stops the next repair with GRT-0703.
# The timing repair times the round's new nets without wire (EST-0027), so
# the round that ends the ECO adds no clock buffer, and its hold repair
# reads every clock net extracted. From round eco(rounds) on, a round is
# that last round only when no clock pin on its input's extraction is over
# the clock transition limit. Otherwise it runs the clock step, and the
# next round reads the new buffers' wires extracted, up to eco(clock_rounds)
# rounds past eco(rounds). The round's kind is written to
# reports/7_eco_roundN_last.txt for flow/eco.tcl.
proc worst_clock_pin {} {
  set worst 0.0
  set name ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach load [clock_load_slews $net] {
      if {[lindex $load 0] > $worst} {
        set worst [lindex $load 0]
        set name [get_full_name [lindex $load 2]]
      }
    }
  }
  return [list $worst $name]
}
set last_round 0
if {$round >= $eco(rounds)} {
  lassign [worst_clock_pin] worst_clock worst_pin
  if {$worst_clock <= $clock_transition} {
    set last_round 1
    puts [format "eco round %d: worst clock pin %.3f ns at %s, within the limit of %.3f ns" $round $worst_clock $worst_pin $clock_transition]
  } elseif {$round >= $eco(rounds) + $eco(clock_rounds)} {
    set last_round 1
    puts [format "eco round %d: worst clock pin %.3f ns at %s, over the limit of %.3f ns, and no round is left for a clock step" \
      $round $worst_clock $worst_pin $clock_transition]
  } else {
    puts [format "eco round %d: worst clock pin %.3f ns at %s, over the limit of %.3f ns, so a clock step and another round follow" \
      $round $worst_clock $worst_pin $clock_transition]
  }
}
set channel [open $build/reports/7_eco_round${round}_last.txt w]
puts $channel $last_round
close $channel
if {$last_round} {
  puts "eco round $round: last round, no clock step"
} else {
  global_route -start_incremental
  round_step {repair_clock_slew $clock_transition $cts(clock_slew_margin) \
    [concat $cts(buffers) $cts(root_buffer) $cts(split_buffer)] $cts(clock_slew_buffer) 1 \
    $cts(clock_slew_radius)}
  # Port register leaves on late branches move to on-time parents
  # (flow/port_clock.tcl); their nets are routed again with the edges.
  foreach {clock patterns} $eco(port_clocks) {
    lassign [repair_port_clock $clock $patterns $eco(port_skew_target) $cts(cluster_size)] nets moves
    set port_nets [dict merge $port_nets $nets]
    incr port_moves $moves
  }
  legalize_changed $before
  destroy_wires [dict merge [touched_nets $before] $port_nets]
  global_route -end_incremental
}

# TIMING AND ELECTRICAL
set middle [cell_state]
global_route -start_incremental
round_step {repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)}
# With antenna diodes added outside incremental routing, the next round's
# database carried global routes that missed the diodes' pins, and
# repair_timing, building a net's tree from them for a new buffer, stopped
# with RSZ-0074 (run r09). Rounds after the first also size and swap only.
set setup_options {}
if {$round > 1} {
  set setup_options {-skip_buffering -skip_gate_cloning}
}
round_step {repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100 {*}$setup_options}
round_step {repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)}
# Hold repair loads nets with delay cells, whose weak outputs drove macro
# inputs at up to 2.3 ns of slew in run r07, and it raised some register
# outputs over their capacitance limit. Slew and load are repaired once
# more, and hold after that.
round_step {repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)}
round_step {repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)}
# The last hold repair can load a net past the fanout limit: on run r09's
# database a test of this round left u_engine.broadcast_x[4] with 10 loads.
# Delay from the buffers that this adds helps hold.
round_step {repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)}
# Buffers for far loads come last: a timing repair after them, in the same
# incremental routing, stopped with GRT-0703. They add delay on data nets
# only, which hold does not mind, and the next round times them.
round_step {repair_far_loads $common(corners) $place(slew_margin) $place(far_buffer) \
  $place(far_distance) $cts(cluster_size) $place(far_count)}
legalize_changed $middle
set nets [touched_nets $middle]
destroy_wires $nets
global_route -end_incremental

set changed [changed_cells $before]
set nets [dict merge [touched_nets $before] $port_nets $nets]
puts "eco round $round: [llength $changed] new or resized cells, $port_moves clock leaves moved, [dict size $nets] nets routed again"

set channel [open $build/reports/7_eco_round${round}_changes.txt w]
puts $channel [expr {[llength $changed] + $port_moves}]
close $channel
if {[dict size $nets] == 0} {
  exit
}
detailed_route -output_drc $build/reports/7_eco_drc.rpt -verbose 1

# ANTENNAS
# Up to two passes of diodes on the round's wires, each followed by the router
for {set pass 1} {$pass <= $eco(antenna_rounds)} {incr pass} {
  set violations [check_antennas -report_file $build/reports/7_eco_antenna.rpt]
  puts "eco round $round: antenna pass $pass, $violations violations"
  if {$violations == 0} {
    break
  }
  # Inside incremental routing, so that the nets of the diodes and of the
  # cells that legalization moves keep global routes that reach their pins
  global_route -start_incremental
  repair_antennas -iterations 1 -ratio_margin $global_route(antenna_margin)
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $build/reports/7_eco_drc.rpt -verbose 1
}

# GATE AREA
# The ratio is the wire's area over the gate area that it reaches. In run
# r22 two far-load nets on Metal3 stayed over the limit after diodes in
# three passes (ratios 258 and 260 of 200, each into an sg13g2_buf_4), so a
# buffer on a net still over it takes the next size up, whose input has
# about twice the gate area.
set violations [check_antennas -report_file $build/reports/7_eco_antenna.rpt]
if {$violations > 0} {
  set channel [open $build/reports/7_eco_antenna.rpt]
  set report [read $channel]
  close $channel
  set state [cell_state]
  set upsized 0
  global_route -start_incremental
  foreach {line name master} [regexp -all -inline -line {^\s*Pin:\s+(\S+)/\S+ \((\S+)\)} $report] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $eco(antenna_upsize) $master]} {
      puts "eco round $round: antenna violation at $name ($master), no larger gate"
      continue
    }
    if {[[$inst getMaster] getName] eq $master} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $eco(antenna_upsize) $master]]
      incr upsized
    }
  }
  legalize_changed $state
  destroy_wires [touched_nets $state]
  global_route -end_incremental
  detailed_route -output_drc $build/reports/7_eco_drc.rpt -verbose 1
  set violations [check_antennas -report_file $build/reports/7_eco_antenna.rpt]
  puts "eco round $round: $upsized buffers upsized at antenna violations, $violations violations left"
}

# LOADS AFTER THE DIODES
# A diode is a load, and the fanout limit of 8 counts it. The repairs
# above run before the round's diodes, so a diode on a net with eight
# loads leaves it over the limit, and repair_design does not report such a
# net. So each driver over the limit hands its loads farthest from it,
# as few as bring it within the limit, to buffers at the centres of groups
# of at most the limit; the nets are routed, and their antennas checked
# and repaired again, up to eco(fanout_passes) times. The stage's final
# reading judges what is left.
proc fanout_violators {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9]+)\s+([0-9]+)\s} $line -> pin limit fanout]} {
      error "eco: unparsed line in the fanout report: $line"
    }
    lappend pins [list $pin $limit $fanout]
  }
  return $pins
}

proc split_fanout {pin limit cell} {
  set driver [report_iterm $pin]
  if {$driver eq "NULL"} {
    puts "eco: fanout over the limit at port $pin, not split"
    return 0
  }
  lassign [pin_location $driver] driver_x driver_y
  set loads {}
  foreach iterm [[$driver getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_location $iterm] x y
    lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
  }
  set count [llength $loads]
  # The fewest loads to move such that the driver keeps at most the limit,
  # counting one buffer for every limit's worth moved
  for {set move 2} {$move < $count} {incr move} {
    if {$count - $move + int(ceil($move / double($limit))) <= $limit} {
      break
    }
  }
  set far [lrange [lsort -integer -decreasing -index 0 $loads] 0 [expr {$move - 1}]]
  # Groups of at most the limit, in order of x, each behind a buffer at its centre
  set groups [load_groups [lmap load $far {lindex $load 1}] 1e9 $limit]
  foreach group $groups {
    buffer_group $group $cell
  }
  return [list $move [llength $groups]]
}

for {set pass 1} {$pass <= $eco(fanout_passes)} {incr pass} {
  set violators [fanout_violators]
  puts "eco round $round: fanout pass $pass, [llength $violators] pins over the fanout limit: [lrange $violators 0 9]"
  if {[llength $violators] == 0} {
    break
  }
  set state [cell_state]
  global_route -start_incremental
  foreach violator $violators {
    lassign $violator pin limit fanout
    if {[catch {split_fanout $pin $limit $place(far_buffer)} result]} {
      puts "eco round $round: fanout pass $pass, $pin not split: $result"
    } else {
      lassign $result moved buffers
      puts "eco round $round: fanout pass $pass, $pin drove $fanout loads, $moved moved behind $buffers buffers"
    }
  }
  legalize_changed $state
  destroy_wires [touched_nets $state]
  global_route -end_incremental
  detailed_route -output_drc $build/reports/7_eco_drc.rpt -verbose 1
  set violations [check_antennas -report_file $build/reports/7_eco_antenna.rpt]
  puts "eco round $round: fanout pass $pass, [llength [changed_cells $state]] new or resized cells, $violations antenna violations"
  if {$violations > 0} {
    global_route -start_incremental
    repair_antennas -iterations 1 -ratio_margin $global_route(antenna_margin)
    detailed_placement
    check_placement -verbose
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $build/reports/7_eco_drc.rpt -verbose 1
  }
}
set violators [fanout_violators]
puts "eco round $round: [llength $violators] pins over the fanout limit at the round's end"

# The count includes the cells of the passes above, so that a round that
# only added them is followed by another
set channel [open $build/reports/7_eco_round${round}_changes.txt w]
puts $channel [expr {[llength [changed_cells $before]] + $port_moves}]
close $channel
write_stage $build/7_eco_round$round.odb
