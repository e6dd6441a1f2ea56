source flow/setup.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/regent_sfe"}]
set failures 0

# Only the first ten failures of an item are listed.
proc fail {item message} {
  global failures listed
  incr failures
  if {[incr listed($item)] <= 10} {
    puts "FAIL $item: $message"
  }
}

proc pass {item message} {
  puts "PASS $item: $message"
}

# TARGETS
set target_utilization 52.0
set utilization_tolerance 1.0
set port_edges {
  north {spec_tdata* spec_tvalid spec_tlast spec_tready core_clk core_rst_n}
  east {res_tdata* res_tvalid res_tlast res_tready evt_out*}
  west {evt_in* bus_clk bus_rst_n}
  south {tck tms tdi tdo tdo_en trst_n scan_en scan_in* scan_out*}
}
set pin_layers {Metal3 Metal4}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
# Depth of the strip in front of a macro's pin edge that must hold logic
set pin_edge_depth 100.0

# UTILIZATION AT THE START OF PLACEMENT
set start [odb::dbDatabase_create]
odb::read_db $start $build/2_floorplan.odb
set block [[$start getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set used 0
foreach inst [$block getInsts] {
  set used [expr {$used + [[$inst getMaster] getArea]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set message [format "%.2f%% of the core at the start of placement (target %.1f%%)" $utilization $target_utilization]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail utilization $message
} else {
  pass utilization $message
}

# PLACED DESIGN
read_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/4_place.odb"}]
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
if {[info exists ::env(FLOORPLAN_CASE)]} {
  puts "case: $::env(FLOORPLAN_CASE)"
  source $::env(FLOORPLAN_CASE)
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 14} {
  fail macros "[llength $macros] macros, expected 14"
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# HALOS
# Every macro has its halo, and no row or cell lies inside it.
set halo [expr {round($floorplan(macro_halo) * $dbu)}]
set keepouts {}
foreach inst $macros {
  set name [$inst getName]
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  lappend keepouts $keepout
  set instance_halo [$inst getHalo]
  if {$instance_halo eq "NULL"} {
    fail halo "$name has no halo"
    continue
  }
  foreach side [box $instance_halo] {
    if {$side < $halo} {
      fail halo "$name has a halo side of [expr {$side / double($dbu)}] um"
    }
  }
}
set intruders 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [box [$row getBBox]] $keepout]} {
      incr intruders
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  foreach keepout $keepouts {
    if {[overlaps [box [$inst getBBox]] $keepout]} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fail halo "$intruders rows or cells inside macro keep-outs"
} else {
  pass halo "[llength $macros] macros with a $floorplan(macro_halo) um keep-out"
}

# PIN EDGES
set edge_errors 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {edge patterns} $port_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$expected eq ""} {
    fail pins "$name has no edge in the pin table"
    incr edge_errors
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail pins "$name has no pin"
    incr edge_errors
    continue
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $pin_layers} {
        fail pins "$name is on $layer"
        incr edge_errors
      }
      set actual [switch -- 1 \
        [expr {[$shape yMax] == [$die yMax]}] { string cat north } \
        [expr {[$shape yMin] == [$die yMin]}] { string cat south } \
        [expr {[$shape xMax] == [$die xMax]}] { string cat east } \
        [expr {[$shape xMin] == [$die xMin]}] { string cat west } \
        default { string cat inside }]
      if {$actual ne $expected} {
        fail pins "$name is on the $actual edge, expected $expected"
        incr edge_errors
      }
    }
  }
}
if {$edge_errors == 0} {
  pass pins "every signal port on its edge, on [join $pin_layers { or }]"
}

# MACRO ORIENTATION
# The signal pins of a macro lie along one of its edges. The strip in front
# of that edge must lie in the core, clear of other macros, with rows for the
# logic that the pins serve.
set depth [expr {round($pin_edge_depth * $dbu)}]
set orientation_errors 0
foreach inst $macros {
  set name [$inst getName]
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set pins_box {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box [$iterm getBBox]] px0 py0 px1 py1
    if {$pins_box eq ""} {
      set pins_box [list $px0 $py0 $px1 $py1]
    } else {
      lassign $pins_box qx0 qy0 qx1 qy1
      set pins_box [list [expr {min($px0, $qx0)}] [expr {min($py0, $qy0)}] \
        [expr {max($px1, $qx1)}] [expr {max($py1, $qy1)}]]
    }
  }
  lassign $pins_box px0 py0 px1 py1
  set gaps [dict create south [expr {$py1 - $y0}] north [expr {$y1 - $py0}] \
    west [expr {$px1 - $x0}] east [expr {$x1 - $px0}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  switch $side {
    south { set strip [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
    north { set strip [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
    west { set strip [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
    east { set strip [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
  }
  lassign $strip sx0 sy0 sx1 sy1
  set problem ""
  if {$sx0 < [$core xMin] || $sy0 < [$core yMin] || $sx1 > [$core xMax] || $sy1 > [$core yMax]} {
    set problem "its pins ($side, [$inst getOrient]) face the core edge"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $strip [box [$other getBBox]]]} {
      set problem "its pins ($side, [$inst getOrient]) face [$other getName]"
    }
  }
  set rows 0
  foreach row [$block getRows] {
    if {[overlaps [box [$row getBBox]] $strip]} {
      incr rows
    }
  }
  if {$problem eq "" && $rows == 0} {
    set problem "no rows in front of its pins ($side)"
  }
  if {$problem ne ""} {
    fail orientation "$name: $problem"
    incr orientation_errors
  }
}
if {$orientation_errors == 0} {
  pass orientation "every macro's pin edge faces rows of logic"
}

# ROUTING LAYERS
set layer_errors 0
foreach setting {min_layer max_layer} {
  if {$route($setting) ni $signal_layers} {
    fail layers "the flow routes signals on $route($setting)"
    incr layer_errors
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      if {$layer ni $signal_layers} {
        fail layers "[$net getName] has a wire on $layer"
        incr layer_errors
        break
      }
    }
  }
}
if {$layer_errors == 0} {
  pass layers "signals on $route(min_layer) to $route(max_layer)"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: clean"
