source flow/open.tcl
source flow/units.tcl
source scripts/path_figures.tcl

open_routed
set block [ord::get_db_block]
lassign [assign_units inst_unit] named joined left
puts "run [file tail $build], 8_final, mode func, setup at slow"
puts "cells by name $named, by connection $joined, unconnected $left (counted as other)"

# MACROS
puts "\nMACROS (die coordinates, um)"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
foreach entry [lsort -index 0 $macros] {
  lassign $entry name inst
  set box [$inst getBBox]
  regsub {^u_(\w+)\.u_macro$} $name {\1} name
  set macro_box($name) $box
  puts [format "  %-8s %7.1f %7.1f %7.1f %7.1f  centre %7.1f %7.1f" $name \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
    {*}[box_xy $box]]
}

# UNIT POSITIONS
# Centroids are weighted by cell area. The inner box holds the middle 90% of
# the cells in x and in y, so that a few strays do not set it.
foreach inst [array names inst_unit] {
  lappend members($inst_unit($inst)) $inst
}
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
puts "\nUNITS (die coordinates, um)"
puts [format "  %-10s %6s %8s  %-27s  %-27s  %-13s  %s" unit cells "area" "box" "inner 90% box" \
  "centroid" "register centroid"]
foreach {key name colour} $units {
  if {![info exists members($key)]} {
    continue
  }
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  set register_x 0.0
  set register_y 0.0
  set registers 0
  set xs {}
  set ys {}
  foreach inst $members($key) {
    set box [$inst getBBox]
    lassign [box_xy $box] x y
    set cell_area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    set area [expr {$area + $cell_area}]
    set sum_x [expr {$sum_x + $x * $cell_area}]
    set sum_y [expr {$sum_y + $y * $cell_area}]
    lappend xs $x
    lappend ys $y
    if {[[$inst getMaster] isSequential]} {
      set register_x [expr {$register_x + $x}]
      set register_y [expr {$register_y + $y}]
      incr registers
    }
  }
  set centroid($key) [list [expr {$sum_x / $area}] [expr {$sum_y / $area}]]
  set box_text [format "%4.0f %4.0f %4.0f %4.0f" [percentile $xs 0] [percentile $ys 0] \
    [percentile $xs 1] [percentile $ys 1]]
  set inner_text [format "%4.0f %4.0f %4.0f %4.0f" [percentile $xs 0.05] [percentile $ys 0.05] \
    [percentile $xs 0.95] [percentile $ys 0.95]]
  set register_text [expr {$registers ? [format "%4.0f %4.0f (%d)" [expr {$register_x / $registers}] \
    [expr {$register_y / $registers}] $registers] : "-"}]
  puts [format "  %-10s %6d %8.0f  %-27s  %-27s  %4.0f %4.0f    %s" $key [llength $members($key)] $area \
    $box_text $inner_text {*}$centroid($key) $register_text]
}

# PLANNED BAND
# The plan puts the update unit in the south band between REF5 and REF6,
# below the lower Gram row. The north band lies above the upper Gram row.
set core [$block getCoreArea]
set band [list [$macro_box(ref5) xMax] [$core yMin] [$macro_box(ref6) xMin] \
  [expr {min([$macro_box(gram_a1) yMin], [$macro_box(gram_b1) yMin])}]]
set north_floor [expr {max([$macro_box(gram_a0) yMax], [$macro_box(gram_b0) yMax])}]
set in_band 0.0
set in_north 0.0
set total 0.0
lassign [lmap value $band {microns $value}] x0 y0 x1 y1
foreach inst $members(update) {
  set box [$inst getBBox]
  lassign [box_xy $box] x y
  set cell_area [expr {double([$box getDX]) * [$box getDY]}]
  set total [expr {$total + $cell_area}]
  if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
    set in_band [expr {$in_band + $cell_area}]
  }
  if {$y >= [microns $north_floor]} {
    set in_north [expr {$in_north + $cell_area}]
  }
}
puts "\nUPDATE UNIT AND ITS PLANNED BAND"
puts [format "  band x %.0f to %.0f, y %.0f to %.0f um: %.1f%% of the update unit's cell area" \
  $x0 $x1 $y0 $y1 [expr {100.0 * $in_band / $total}]]
puts [format "  north band, y above %.0f um: %.1f%%" [microns $north_floor] [expr {100.0 * $in_north / $total}]]
puts "  distance from the update centroid to each lane's centroid (um):"
foreach lane {0 1 2 3 4 5 6 7} {
  puts [format "    lane %d  %6.0f" $lane [distance $centroid(update) $centroid(lane$lane)]]
}

# LOOP PATHS
# Worst setup path at slow of each hop of the iteration loop. The lane-l
# Gram entry comes from GRAM_A0 and GRAM_B0 for lanes 0 to 3 and from
# GRAM_A1 and GRAM_B1 for lanes 4 to 7 (sfe_engine, g_entry).
proc lane_cells {lane {pattern *}} {
  return [get_cells "u_engine.g_lane?$lane?.u_lane.$pattern"]
}

# Lane l's chain register carries the name of lane l-1's chain input, and
# lane 0's that of its own output.
proc chain_cells {lane} {
  if {$lane == 0} {
    return [lane_cells 0 chain_out*]
  }
  return [lane_cells [expr {$lane - 1}] chain_in*]
}

proc bank_cells {lane} {
  if {$lane == 0} {
    set address [lane_cells 0 recon_address_out*]
  } else {
    set address [lane_cells [expr {$lane - 1}] recon_address_in*]
  }
  return [concat $address [lane_cells $lane ref_?en*]]
}
set hops {}
foreach lane {0 1 2 3 4 5 6 7} {
  lappend hops "x broadcast to lane $lane" [get_cells u_engine.broadcast_x*] [lane_cells $lane]
}
lappend hops "x registers to broadcast" [get_cells u_engine.u_update.g_x*] [get_cells u_engine.broadcast_x*]
lappend hops "lane 0 chain to update" [chain_cells 0] [get_cells u_engine.u_update.*]
foreach lane {1 2 3 4 5 6 7} {
  lappend hops "lane $lane chain to lane [expr {$lane - 1}]" [chain_cells $lane] [chain_cells [expr {$lane - 1}]]
}
foreach lane {0 1 2 3 4 5 6 7} {
  set row [expr {$lane / 4}]
  lappend hops "Gram DOUT to lane $lane" \
    [get_cells "u_collar_gram_a$row.dout_q* u_collar_gram_b$row.dout_q*"] [lane_cells $lane]
}
foreach lane {0 1 2 3 4 5 6 7} {
  lappend hops "REF$lane DOUT to lane $lane" [get_cells u_collar_ref$lane.dout_q*] [lane_cells $lane]
}
foreach lane {0 1 2 3 4 5 6 7} {
  lappend hops "lane $lane to REF$lane pins" [bank_cells $lane] \
    [get_pins "u_ref$lane.u_macro/A_ADDR* u_ref$lane.u_macro/A_?EN"]
}

puts "\nLOOP PATHS (setup at slow; ns and um)"
puts [format "  %-26s %7s %6s %6s %7s %6s %6s %6s %6s  %s" hop slack span length routed cell wire far \
  stages "start -> end"]
foreach {hop from to} $hops {
  set figures [worst_path $from $to]
  if {$figures eq ""} {
    puts [format "  %-26s no timed path" $hop]
    continue
  }
  dict with figures {
    puts [format "  %-26s %7.3f %6.0f %6.0f %7.0f %6.3f %6.3f %6.3f %6d  %s -> %s" $hop $slack $span \
      $length $routed $cell $wire $far $stages $start $end]
  }
}
