source flow/open.tcl

set ::clock_tree_built 1
load_stage $build/7_route.odb
set_dont_use $common(dont_use)
set block [ord::get_db_block]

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
extract_corners $build/7_route.odb 7_eco_before
report_stage 7_eco_before

# REPAIR
# Cells that the repair leaves alone are locked, so that legalization moves
# only new and resized cells, and only their nets are routed again.
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}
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
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/reports/7_eco_drc.rpt -verbose 1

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
