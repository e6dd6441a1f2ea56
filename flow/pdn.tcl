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
# Five taps per rail on the outermost TopMetal2 straps, alternating VDD and
# VSS along each edge: VDD has three on the north edge, VSS three on the south.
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

set tap_half [expr {round($pdn(tap_size) * $dbu / 2)}]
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
  for {set index 0} {$index < $pdn(taps_per_edge)} {incr index} {
    set net [expr {$index % 2 == 0 ? $first : $second}]
    set strap [edge_strap $net $edge]
    set x [expr {[$core xMin] + round([$core dx] * (2 * $index + 1) / (2.0 * $pdn(taps_per_edge)))}]
    set x [expr {$x - $x % 10}]
    set pin [odb::dbBPin_create [$block findBTerm $net]]
    odb::dbBox_create $pin [$strap getTechLayer] [expr {$x - $tap_half}] [$strap yMin] \
      [expr {$x + $tap_half}] [$strap yMax]
    $pin setPlacementStatus FIRM
    dict lappend taps $net [list $x [expr {([$strap yMin] + [$strap yMax]) / 2}]]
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
