source flow/open.tcl

load_libraries
read_verilog $build/1_synth.v
link_design $top
load_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST CLEANUP
# Buffers from ABC are sized without wires; placement repairs from scratch.
if {$floorplan(remove_abc_buffers)} {
  remove_buffers
}
eliminate_dead_logic

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
set flops 0
set cells 0
set scan_area [expr {[[[ord::get_db] findMaster $floorplan(scan_flop)] getArea] / double($dbu * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getArea] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isSequential] && [string match *df* [$master getName]]} {
    incr flops
    incr cells
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set margin $floorplan(core_margin)
set aspect $floorplan(aspect)
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $common(site)]
  if {$site ne "NULL"} {
    set row_height [expr {[$site getHeight] / double($dbu)}]
  }
}
set core_needed [expr {($cell_area + $macro_area) / $floorplan(utilization)}]

# Die W = aspect * H and (W - 2m)(H - 2m) = core area, solved for H
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_needed}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Whole rows and sites: of the row counts on either side, the one whose core
# comes closer to the utilization is taken, with the width set by the aspect.
set best ""
set estimate [expr {($die_height - 2.0 * $margin) / $row_height}]
foreach rows [list [expr {int(floor($estimate))}] [expr {int(ceil($estimate))}]] {
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2.0 * $margin}]
  set sites [expr {round(($aspect * $die_height - 2.0 * $margin) / $floorplan(track_pitch_x))}]
  set core_width [expr {$sites * $floorplan(track_pitch_x)}]
  set error [expr {abs($core_width * $core_height - $core_needed)}]
  if {$best eq "" || $error < [lindex $best 0]} {
    set best [list $error $rows $sites $core_height $core_width]
  }
}
lassign $best error rows sites core_height core_width

# FROZEN OUTLINE
if {[llength $floorplan(die)] == 2} {
  lassign $floorplan(die) die_width die_height
  set rows [expr {round(($die_height - 2.0 * $margin) / $row_height)}]
  set sites [expr {round(($die_width - 2.0 * $margin) / $floorplan(track_pitch_x))}]
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {$sites * $floorplan(track_pitch_x)}]
  if {abs($core_height + 2.0 * $margin - $die_height) > 0.001
      || abs($core_width + 2.0 * $margin - $die_width) > 0.001} {
    error "floorplan: die $die_width x $die_height um is not whole rows and sites inside the margin"
  }
} elseif {$floorplan(die) ne "cells"} {
  error "floorplan: floorplan(die) is a width and a height or 'cells', not '$floorplan(die)'"
}
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
set core_area [expr {$core_width * $core_height}]

set lines [list "CORE SIZE" \
  [format "  cells %d, of which %d flops counted as %s (%.1f um2)" $cells $flops $floorplan(scan_flop) $scan_area] \
  [format "  cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area] \
  [format "  core at %.0f%%: %.0f um2" [expr {100 * $floorplan(utilization)}] $core_needed] \
  [expr {$floorplan(die) eq "cells" ? "  outline sized from the cell area" : "  outline frozen at $floorplan(die) um"}] \
  [format "  core %.2f x %.2f um (%d rows, %d sites), die %.2f x %.2f um, aspect %.3f" \
    $core_width $core_height $rows $sites $die_width $die_height [expr {$die_width / $die_height}]] \
  [format "  utilization %.2f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]]
puts [join $lines \n]
set channel [open $build/reports/2_floorplan_size.txt w]
puts $channel [join $lines \n]
close $channel

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $common(site)

# TRACKS
# Both routing grids match the cells: 0.48 um across, 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $floorplan(track_pitch_x) \
    -y_offset 0 -y_pitch $floorplan(track_pitch_y)
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing

# MACROS
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc macro_instance {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^${pattern}$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern of $master: [llength $found] instances"
  }
  return [lindex $found 0]
}

proc place_in_core {inst x y orientation} {
  global margin floorplan
  set x [snap [expr {$margin + $x}] $floorplan(track_pitch_x)]
  set y [expr {$margin + $y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set ref RM_IHPSG13_1P_512x16_c2_bm_bist
set gram RM_IHPSG13_1P_64x64_c2_bm_bist
set spectrum RM_IHPSG13_1P_256x16_c2_bm_bist
foreach master [list $ref $gram $spectrum] {
  set mac [[ord::get_db] findMaster $master]
  set width($master) [expr {[$mac getWidth] / double($dbu)}]
  set height($master) [expr {[$mac getHeight] / double($dbu)}]
}

# North row, pins down, and south row, pins up, with the reference banks of a
# lane pair in one column. The width left over by the macros is shared by
# the edges, the channels and the pin channel in the ratio of their settings.
set spare [expr {$core_width - 4 * $width($ref) - 2 * $width($spectrum)}]
set share [expr {$spare / (2 * $floorplan(macro_edge) + 4 * $floorplan(macro_channel) + $floorplan(pin_channel))}]
set channel [expr {$share * $floorplan(macro_channel)}]
set pin_channel [expr {$share * $floorplan(pin_channel)}]
set x [expr {$share * $floorplan(macro_edge)}]
puts [format "MACROS\n  edge %.1f um, channels %.1f um, pin channel %.1f um" $x $channel $pin_channel]
foreach {name master} {ref0 ref ref1 ref spec0 spectrum spec1 spectrum ref2 ref ref3 ref} {
  set master [set $master]
  place_in_core [macro_instance $master "u_${name}\\.u_macro"] $x [expr {$core_height - $height($master)}] R0
  if {[regexp {ref(\d)} $name -> lane]} {
    place_in_core [macro_instance $master "u_ref[expr {$lane + 4}]\\.u_macro"] $x 0 MX
  }
  set x [expr {$x + $width($master) + ($name eq "spec0" ? $pin_channel : $channel)}]
}

# Gram sets back to back across the corridor, pin edges toward the bands.
# The corridor is centred in a row. Centred on a row boundary (run r08, 322
# rows), it left a follow-pin 0.14 um beyond the Gram halo, pdngen set no
# via stack on that rail over the macro's 863 um, and the VSS drop there
# rose from 0.27% to 0.85%.
set corridor_y [expr {(floor($core_height / $row_height / 2.0) + 0.5) * $row_height}]
set centre_gap [expr {min($floorplan(centre_gap), $core_width - 2 * $width($gram) - 2 * $floorplan(macro_edge))}]
set gram_west [expr {($core_width - 2 * $width($gram) - $centre_gap) / 2.0}]
set gram_east [expr {$gram_west + $width($gram) + $centre_gap}]
puts [format "  centre gap %.1f um, corridor %.1f um" $centre_gap $floorplan(corridor)]
set above [expr {$corridor_y + $floorplan(corridor) / 2.0}]
set below [expr {$corridor_y - $floorplan(corridor) / 2.0 - $height($gram)}]
place_in_core [macro_instance $gram {u_gram_a0\.u_macro}] $gram_west $above MX
place_in_core [macro_instance $gram {u_gram_b0\.u_macro}] $gram_east $above MX
place_in_core [macro_instance $gram {u_gram_a1\.u_macro}] $gram_west $below R0
place_in_core [macro_instance $gram {u_gram_b1\.u_macro}] $gram_east $below R0

# Halos keep cells off the macro edges; no rows run under a macro or its halo.
set halo [expr {round($floorplan(macro_halo) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
cut_rows -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)

# EVENT BUS MID STAGE
# An exclusive fence at the die's x centre on the corridor's centre line,
# in the centre gap between the Gram columns, holds the mid stage's
# registers; other cells stay out of it.
if {[llength $floorplan(bus_mid_fence)] == 2} {
  lassign $floorplan(bus_mid_fence) fence_width fence_height
  set fence_x [expr {$die_width / 2.0 - $fence_width / 2.0}]
  set fence_y [expr {$margin + $corridor_y - $fence_height / 2.0}]
  set region [odb::dbRegion_create $block bus_mid]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($fence_x * $dbu)}] [expr {round($fence_y * $dbu)}] \
    [expr {round(($fence_x + $fence_width) * $dbu)}] [expr {round(($fence_y + $fence_height) * $dbu)}]
  set group [odb::dbGroup_create $region bus_mid]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $floorplan(bus_mid_pattern) [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "floorplan: no instance matches $floorplan(bus_mid_pattern)"
  }
  puts [format "  bus mid stage: %d registers in a fence of %.0f x %.0f um at (%.1f, %.1f)" \
    $members $fence_width $fence_height $fence_x $fence_y]
}

# PINS
proc expand_ports {names} {
  set ports {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base first last]} {
      set step [expr {$first <= $last ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend ports "$base\[$bit\]"
      }
    } else {
      lappend ports $name
    }
  }
  return $ports
}

# North and south groups run west to east, east and west groups south to
# north, each centred on the logic that it serves.
set centre(north) [expr {$die_width / 2.0}]
set centre(south) $centre(north)
set centre(east) [expr {$margin + $corridor_y}]
set centre(west) $centre(east)
foreach {edge layer tracks names} $floorplan(pin_groups) {
  set ports [expand_ports $names]
  set across [expr {$edge in {north south}}]
  set grid [expr {$across ? $floorplan(track_pitch_x) : $floorplan(track_pitch_y)}]
  set pitch [expr {$tracks * $grid}]
  set position [snap [expr {$centre($edge) - ([llength $ports] - 1) * $pitch / 2.0}] $grid]
  foreach port $ports {
    switch $edge {
      north { set location [list $position [expr {$die_height - 0.4}]]; set size {0.24 0.8} }
      south { set location [list $position 0.4]; set size {0.24 0.8} }
      east { set location [list [expr {$die_width - 0.4}] $position]; set size {0.8 0.24} }
      west { set location [list 0.4 $position]; set size {0.8 0.24} }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    set position [expr {$position + $pitch}]
  }
}

# TIE CELLS
# Synthesis leaves one tie cell of each kind. The tied pins are grouped by
# the register or macro that they belong to, and each group gets one tie for
# every eight pins. Flops without a reset in the RTL have their reset pin
# tied, so a register bus shares a few ties instead of one per bit.
foreach {cell port} [concat $synth(tie_lo) $synth(tie_hi)] {
  set master [[ord::get_db] findMaster $cell]
  foreach tie [$block getInsts] {
    if {[$tie getMaster] ne $master} {
      continue
    }
    set net [[$tie findITerm $port] getNet]
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $tie} {
        regsub -all {\\\[\d+\\\]|\$_.*$} [[$iterm getInst] getName] {} owner
        dict lappend groups $owner $iterm
      }
    }
    foreach {owner loads} $groups {
      for {set first 0} {$first < [llength $loads]} {incr first $floorplan(tie_fanout)} {
        set new_tie [odb::dbInst_create $block $master [$block makeNewInstName NULL tie]]
        set new_net [odb::dbNet_create $block [$block makeNewNetName NULL tie]]
        [$new_tie findITerm $port] connect $new_net
        foreach iterm [lrange $loads $first [expr {$first + $floorplan(tie_fanout) - 1}]] {
          $iterm disconnect
          $iterm connect $new_net
        }
      }
    }
    # A tied output port keeps the original cell.
    if {[llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}

# SCAN FLOPS
# The swap must come before the grid: scan_replace crashes on a block with
# power straps. Chains are stitched after global placement.
scan_replace

# POWER GRID
source flow/pdn.tcl

report_design_area
write_stage $build/2_floorplan.odb
