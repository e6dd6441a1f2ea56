source flow/open.tcl
source flow/eco_extract.tcl

# REPAIR ROUNDS
# Each round repairs on the extracted wires, routes what changed and
# extracts again (flow/eco_round.tcl, one session a round), until a round
# changes no cell or the last round has run. The resizer times the nets
# that it makes by wire-load models, of which the kit has none (EST-0027),
# so it sees no wire on them, and the smallest buffers are left out; the
# next round sees those nets extracted. The last round adds no clock
# buffer, so that the clock nets that its hold repair reads are all
# extracted: it is round eco(rounds), or a later one, up to
# eco(clock_rounds) more, where the clock pins of the round before were
# over the transition limit (flow/eco_round.tcl, clock edges first).
# Placement estimates are not an option here: with them loaded,
# repair_timing stopped with GRT-0703 under incremental routing.
proc read_report {path} {
  set channel [open $path]
  set text [string trim [read $channel]]
  close $channel
  if {![string is integer -strict $text]} {
    error "eco: no count in $path: '$text'"
  }
  return $text
}
set odb $build/7_route.odb
set settled 0
set last 0
for {set round 1} {$round <= $eco(rounds) + $eco(clock_rounds)} {incr round} {
  exec env ECO_ROUND=$round ECO_INPUT=$odb openroad -no_init -exit flow/eco_round.tcl \
    > $build/logs/7_eco_round$round.log 2>@1
  set changes [read_report $build/reports/7_eco_round${round}_changes.txt]
  set last [read_report $build/reports/7_eco_round${round}_last.txt]
  puts "eco round $round: $changes new or resized cells[expr {$last ? ", the last round" : ""}]"
  if {$changes == 0} {
    set settled 1
    break
  }
  set odb $build/7_eco_round$round.odb
  if {$last} {
    break
  }
}
if {!$settled && !$last} {
  error "eco: round [expr {$round - 1}] was not a last round, and none is left"
}
if {!$settled} {
  puts "eco: the last round still changed cells, so the final reading decides"
}

set ::clock_tree_built 1
load_stage $odb
set_dont_use $common(dont_use)
set_dont_use $eco(dont_use)
set block [ord::get_db_block]

# ANTENNAS
# Each round repairs its own antennas; this reads the final wires.
check_antennas -report_file $build/reports/7_eco_antenna.rpt

write_stage $build/7_eco.odb
extract_corners $build/7_eco.odb 7_eco
report_stage 7_eco

# FINAL READING
# The stage passes only if the final extraction has no negative setup or
# hold slack at any corner and no slew, capacitance or fanout over its
# limit. A last round that still changed cells was never read on its own
# extraction, so this reading is what stands behind its cells. A latch
# that borrows time reads zero slack and is not counted.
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
# Electrical limits from the stage report above, which lists violators only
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
