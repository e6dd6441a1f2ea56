source flow/open.tcl
source flow/eco_extract.tcl

# REPAIR ROUNDS
# Each round repairs on the extracted wires, routes what changed and
# extracts again, until a round changes no cell (flow/eco_round.tcl, one
# session a round). The resizer times the nets that it makes by wire-load
# models, of which the kit has none (EST-0027), so it sees no wire on them,
# and in run r08 it drove 0.19 pF of wire with a sg13g2_buf_1. The next round
# sees those nets extracted, and the smallest buffers are left out. The
# last round adds no clock buffer (flow/eco_round.tcl), so that the clock
# nets that its hold repair reads are all extracted.
# Placement estimates are not an option here: with them loaded,
# repair_timing stopped with GRT-0703 under incremental routing.
set odb $build/7_route.odb
for {set round 1} {$round <= $eco(rounds)} {incr round} {
  exec env ECO_ROUND=$round ECO_INPUT=$odb openroad -no_init -exit flow/eco_round.tcl \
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
if {$round > $eco(rounds)} {
  puts "eco: the last of $eco(rounds) rounds still changed cells"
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
