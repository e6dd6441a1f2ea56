source flow/open.tcl

set ::clock_tree_built 1
load_stage $build/7_route.odb
set_dont_use $common(dont_use)
set block [ord::get_db_block]
source flow/far_loads.tcl
source flow/clock_slew.tcl
set clock_transition [sdc_clock_transition [glob flow/constraints/*.sdc]]

# EXTRACTED PARASITICS
# Sign-off scales the capacitance of the kit's one calibrated rule set by
# 1.12 at the slow corner and 0.88 at the fast one, and so does the ECO.
# Each extraction runs in a session of its own (flow/extract.tcl).
proc extract_corners {odb stage} {
  global build common
  exec env EXTRACT_DB=$odb EXTRACT_PREFIX=$build/$stage openroad -no_init -exit flow/extract.tcl \
    > $build/logs/${stage}_extract.log 2>@1
  foreach corner $common(corners) {
    read_spef -corner $corner $build/${stage}_$corner.spef
  }
}

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# REPAIR ROUNDS
# Each round repairs on the extracted wires, routes what changed and
# extracts again, until a round changes no cell. The resizer times the nets
# that it makes by wire-load models, of which the kit has none (EST-0027), so
# it sees no wire on them, and in run r08 it drove 0.19 pF of wire with a
# sg13g2_buf_1. The next round sees those nets extracted, and the smallest
# buffers are left out. Placement estimates are not an option here: with
# them loaded, repair_timing stopped with GRT-0703 under incremental routing.
# Cells that a round leaves alone are locked, so that legalization moves only
# new and resized cells, and only their nets are routed again.
set_dont_use $eco(dont_use)
set odb $build/7_route.odb
for {set round 1} {$round <= $eco(rounds)} {incr round} {
  extract_corners $odb 7_eco_round$round
  report_stage 7_eco_round$round

  set before [cell_state]
  global_route -start_incremental
  repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
  repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100
  repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
  # Hold repair loads nets with delay cells, whose weak outputs drove macro
  # inputs at up to 2.3 ns of slew in run r07, and it raised some register
  # outputs over their capacitance limit. Slew and load are repaired once
  # more, and hold after that.
  repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
  repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
  # Buffers for far loads and clock edges come last in a round: a timing
  # repair after them, in the same incremental routing, stopped with
  # GRT-0703. The next round times them on extracted wires, so a round makes
  # one clock pass, since the extracted wires of a split net are stale.
  repair_far_loads $common(corners) $place(slew_margin) $place(far_buffer) \
    $place(far_distance) $cts(cluster_size) $place(far_count)
  repair_clock_slew $clock_transition $cts(clock_slew_margin) \
    [concat $cts(buffers) $cts(root_buffer) $cts(split_buffer)] $cts(clock_slew_buffer) 1

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne $master} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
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

  set nets {}
  foreach inst [concat $changed [lmap name [dict keys $before] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation]] eq [dict get $before $name]} {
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
  puts "eco round $round: [llength $changed] new or resized cells, [dict size $nets] nets routed again"
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  if {[dict size $nets] == 0} {
    break
  }
  detailed_route -output_drc $build/reports/7_eco_drc.rpt -verbose 1
  set odb $build/7_eco_round$round.odb
  write_stage $odb
}
if {$round > $eco(rounds)} {
  puts "eco: the last of $eco(rounds) rounds still changed cells"
}

# ANTENNAS
# Up to two rounds of diodes on the final wires, each followed by the router
for {set round 1} {$round <= $eco(antenna_rounds)} {incr round} {
  set violations [check_antennas -report_file $build/reports/7_eco_antenna.rpt]
  puts "eco: antenna round $round, $violations violations"
  if {$violations == 0} {
    break
  }
  repair_antennas -iterations 1 -ratio_margin $global_route(antenna_margin)
  detailed_placement
  check_placement -verbose
  global_connect
  detailed_route -output_drc $build/reports/7_eco_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/7_eco_antenna.rpt

write_stage $build/7_eco.odb
extract_corners $build/7_eco.odb 7_eco
report_stage 7_eco
