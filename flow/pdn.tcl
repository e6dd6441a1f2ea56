# GLOBAL CONNECTIONS
# VDDARRAY! is the SRAM array supply and joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS
# Pairs of straps are spread evenly so that the outermost straps lie along
# the core edges. Offsets count to a strap's centre.
proc strap_pitch {span width spacing pitch} {
  set pair [expr {2 * $width + $spacing}]
  set intervals [expr {max(1, round(($span - $pair) / $pitch))}]
  return [expr {round(($span - $pair) / $intervals * 100) / 100.0}]
}

set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set tm1_pitch [strap_pitch $core_width $pdn(tm1_width) $pdn(tm1_spacing) $pdn(tm1_pitch)]
set tm2_pitch [strap_pitch $core_height $pdn(tm2_width) $pdn(tm2_spacing) $pdn(tm2_pitch)]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $pdn(followpin_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn(tm1_width) -spacing $pdn(tm1_spacing) \
  -pitch $tm1_pitch -offset [expr {$pdn(tm1_width) / 2.0}]
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn(tm2_width) -spacing $pdn(tm2_spacing) \
  -pitch $tm2_pitch -offset [expr {$pdn(tm2_width) / 2.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Metal5 straps cross the macros' Metal4 supply pins and rise to TopMetal1.
# The VDD pins are split into a periphery band and an array band, and the
# array band of the 64x64 macro is only 19 um tall. Straps count from the
# macro's edge, and a VDD strap 8 um from it, with a 24 um pitch, crosses both
# bands of every macro in either orientation.
define_pdn_grid -macro -name sram -cells $common(macros) -voltage_domains CORE \
  -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $pdn(sram_strap_width) \
  -pitch $pdn(sram_strap_pitch) -offset $pdn(sram_strap_start)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# SUPPLY TAPS
# Five taps per rail along the north and south edges, alternating VDD and
# VSS. Each tap is a TopMetal2 stub from its rail's outermost strap to the
# die edge, where the chip's grid meets it. The other rail's strap runs
# outside that strap, so it is cut where a stub crosses it, with its vias
# down to TopMetal1, and keeps pdn(tap_clearance) to the stub.
proc edge_strap {net edge} {
  global block
  set layer [[ord::get_db_tech] findLayer TopMetal2]
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box isVia]} {
        continue
      }
      if {$found eq "" || ($edge eq "north" && [$box yMin] > [$found yMin]) ||
          ($edge eq "south" && [$box yMin] < [$found yMin])} {
        set found $box
      }
    }
  }
  return $found
}

proc via_top_layer {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [expr {$via eq "NULL" ? "" : [[$via getTopLayer] getName]}]
}

# The strap is split into the parts west and east of the gap from x1 to x2
proc cut_strap {strap x1 x2} {
  set swire [$strap getSWire]
  set layer [$strap getTechLayer]
  foreach box [$swire getWires] {
    if {[$box isVia] && [via_top_layer $box] eq "TopMetal2"
        && [$box xMax] > $x1 && [$box xMin] < $x2
        && [$box yMax] > [$strap yMin] && [$box yMin] < [$strap yMax]} {
      odb::dbSBox_destroy $box
    }
  }
  set bounds [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]]
  odb::dbSBox_destroy $strap
  lassign $bounds x_min y_min x_max y_max
  odb::dbSBox_create $swire $layer $x_min $y_min $x1 $y_max STRIPE
  odb::dbSBox_create $swire $layer $x2 $y_min $x_max $y_max STRIPE
}

set tap_half [expr {round($pdn(tap_size) * $dbu / 2)}]
set clearance [expr {round($pdn(tap_clearance) * $dbu)}]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set taps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  }
  $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  [$block findNet $net] setSpecial
}
foreach edge {north south} first {VDD VSS} second {VSS VDD} {
  set outer [expr {$edge eq "north" ? "VSS" : "VDD"}]
  foreach net {VDD VSS} {
    set strap [edge_strap $net $edge]
    if {$strap eq ""} {
      error "pdn: no TopMetal2 strap of $net on the $edge edge"
    }
    set bounds($net) [list [$strap yMin] [$strap yMax]]
  }
  for {set index 0} {$index < $pdn(taps_per_edge)} {incr index} {
    set net [expr {$index % 2 == 0 ? $first : $second}]
    set x [expr {[$core xMin] + round([$core dx] * (2 * $index + 1) / (2.0 * $pdn(taps_per_edge)))}]
    set x [expr {$x - $x % 10}]
    if {$net ne $outer} {
      set cut {}
      foreach swire [[$block findNet $outer] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $layer
              && [list [$box yMin] [$box yMax]] eq $bounds($outer)
              && [$box xMin] < $x && [$box xMax] > $x} {
            set cut $box
          }
        }
      }
      if {$cut eq ""} {
        error "pdn: no $outer strap across x [expr {$x / double($dbu)}] on the $edge edge"
      }
      cut_strap $cut [expr {$x - $tap_half - $clearance}] [expr {$x + $tap_half + $clearance}]
    }
    lassign $bounds($net) strap_min strap_max
    if {$edge eq "north"} {
      set y1 $strap_min
      set y2 [$die yMax]
      set source_y [expr {$y2 - $tap_half}]
    } else {
      set y1 [$die yMin]
      set y2 $strap_max
      set source_y [expr {$y1 + $tap_half}]
    }
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $swire $layer [expr {$x - $tap_half}] $y1 [expr {$x + $tap_half}] $y2 STRIPE
    set pin [odb::dbBPin_create [$block findBTerm $net]]
    odb::dbBox_create $pin $layer [expr {$x - $tap_half}] $y1 [expr {$x + $tap_half}] $y2
    $pin setPlacementStatus FIRM
    dict lappend taps $net [list $x $source_y]
  }
}

# Sign-off takes these points as the supply sources.
set channel [open $build/power_sources.toml w]
puts $channel "\[power\]"
foreach net {VDD VSS} {
  set points [lmap point [dict get $taps $net] {
    format {["TopMetal2", %.3f, %.3f]} {*}[lmap value $point {expr {$value / double($dbu)}}]
  }]
  puts $channel "sources.$net = \[[join $points {, }]\]"
}
close $channel
