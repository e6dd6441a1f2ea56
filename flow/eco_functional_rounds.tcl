source flow/open.tcl
source flow/eco_extract.tcl

# REPAIR ROUNDS
# Release 1.2's repair rounds (flow/eco.tcl) on the functional ECO's
# routed database, each round in a session of its own with release 1.2's
# cells locked (flow/eco_functional_round.tcl).
set odb $build/7_functional_open.odb
for {set round 1} {$round <= $eco(rounds)} {incr round} {
  exec env ECO_ROUND=$round ECO_INPUT=$odb openroad -no_init -exit flow/eco_functional_round.tcl \
    > $build/logs/7_eco_round$round.log 2>@1
  set channel [open $build/reports/7_eco_round${round}_changes.txt]
  set changes [string trim [read $channel]]
  close $channel
  puts "eco round $round: $changes new or resized cells"
  if {$changes == 0} {
    break
  }
  set odb $build/7_eco_round$round.odb
}
set settled [expr {$round <= $eco(rounds)}]
if {!$settled} {
  puts "eco: the last of $eco(rounds) rounds still changed cells, so the final reading decides"
}

set ::clock_tree_built 1
load_stage $odb
set block [ord::get_db_block]
check_antennas -report_file $build/reports/7_eco_antenna.rpt

# START CELLS
# Release 1.2's cells against the functional ECO's record of them. The
# rounds marked them dont_touch (flow/eco_functional_round.tcl), which is
# taken off again.
set channel [open $build/7_functional_start_cells.txt]
set moved {}
set resized {}
set start_names [dict create]
while {[gets $channel line] >= 0} {
  lassign $line name master x y orient
  dict set start_names $name 1
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
  if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    lappend moved $name
  } elseif {[[$inst getMaster] getName] ne $master} {
    lappend resized "$name $master [[$inst getMaster] getName]"
  }
}
close $channel
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr added
  }
}
set channel [open $build/reports/7_eco_start_cells.txt w]
puts $channel "cells added $added"
puts $channel "cells moved or removed [llength $moved]"
puts $channel "cells resized [llength $resized]"
foreach line $resized {
  puts $channel "  $line"
}
close $channel
if {[llength $moved] > 0} {
  error "eco: [llength $moved] cells of release 1.2 moved or removed: [lrange $moved 0 9]"
}

write_stage $build/7_eco.odb
extract_corners $build/7_eco.odb 7_eco
report_stage 7_eco

# FINAL READING
# As in flow/eco.tcl: no negative slack at any corner and no electrical
# violation on the final extraction
set failures {}
foreach corner $common(corners) {
  foreach {check name} {max setup min hold} {
    set paths [find_timing_paths -path_delay $check -corner $corner -slack_max $eco(final_slack) \
      -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths] > 0} {
      set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      lappend failures [format "%s at %s: %d endpoints, worst %.3f ns" $name $corner [llength $paths] $worst]
    }
  }
}
set channel [open $build/reports/7_eco_electrical.txt]
set electrical [string trim [read $channel]]
close $channel
if {$electrical ne ""} {
  lappend failures "electrical violations in reports/7_eco_electrical.txt: [lindex [split $electrical \n] 0]"
}
set channel [open $build/reports/7_eco_final_reading.txt w]
puts $channel [expr {[llength $failures] ? [join $failures \n] : "no violation on the final extraction"}]
puts $channel "rounds settled: $settled"
close $channel
if {[llength $failures] > 0} {
  error "eco: the final extraction has violations: [join $failures {; }]"
}
puts "eco: no violation on the final extraction"
