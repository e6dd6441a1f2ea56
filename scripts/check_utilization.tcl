set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/regent_sfe"}]
set path [expr {[info exists ::env(UTILIZATION_DB)] ? $::env(UTILIZATION_DB) : "$build/2_floorplan.odb"}]

# TARGET
# The outline froze at 52% on release 1.2's netlist, after rounding to whole
# rows and sites (at most 0.16 points). The tie cells that the floorplan adds
# after sizing add about 0.1 points. Release 2.0's netlist is placed in the
# same outline with 0.9% more cell area, 0.27 points more, so 0.5 points is
# allowed.
set target 52.0
set tolerance 0.5
set scan_flop sg13g2_sdfrbpq_1

proc finish {verdict message} {
  puts "$verdict utilization $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {![file readable $path]} {
  finish FAIL "cannot read $path"
}
set db [odb::dbDatabase_create]
if {[catch {odb::read_db $db $path} error]} {
  finish FAIL "cannot read $path: $error"
}
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set scan_master [$db findMaster $scan_flop]
if {$scan_master eq "NULL"} {
  finish FAIL "$scan_flop is not in the database's libraries"
}
set scan_area [expr {[$scan_master getArea] / double($dbu * $dbu)}]

# AREAS
# Every flip-flop counts as the scan flop that it becomes, as at the floorplan.
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getArea] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isSequential] && [string match *df* [$master getName]]} {
    incr cells
    incr flops
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
if {$cells == 0 || $core_area <= 0} {
  finish FAIL "$path has no cells or no core"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts "database $path"
puts [format "cells %d, of which %d flops counted as %s (%.2f um2)" $cells $flops $scan_flop $scan_area]
puts [format "cell area %.0f um2, macros %d with %.0f um2" $cell_area $macros $macro_area]
puts [format "core %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}] $core_area]

set message [format "%.2f%% at the start of placement, target %.1f%% +- %.2f" $utilization $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  finish FAIL $message
}
finish PASS $message
