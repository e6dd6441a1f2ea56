# CLOCK SPLITS AROUND MACROS, FOR THE ECO
# Sourced after flow/clock_slew.tcl by flow/eco_round.tcl, whose split it
# replaces. A split point halfway between a driver and its group of loads
# that falls on a macro or its halo means that the wire to the group goes
# round the macros. Its resistance then sets the slew at its end, whatever
# the driver. So the new buffer stands on that way round: just past the end
# of the block of macros that the point falls on, at the height (or across
# the width) of the point, on the side that gives the shorter way from the
# driver to the group's centre. Each half of the detour then has a driver
# of its own, and the buffer is the strongest clock buffer
# (eco(crossing_buffer)). Where no such place is free of macros and inside
# the core, the buffer stands beside the driver.
# The tree and global route stages keep the split of flow/clock_slew.tcl.
proc macro_boxes {halo} {
  set block [ord::get_db_block]
  set reach [expr {int($halo * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  return $boxes
}

proc on_macro {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# The macro boxes that overlap the one holding (x, y), merged with the
# boxes that overlap them, as one box
proc macro_block {x y boxes} {
  set block {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set block $box
      break
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    lassign $block bx0 by0 bx1 by1
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0 &&
          ($x0 < $bx0 || $y0 < $by0 || $x1 > $bx1 || $y1 > $by1)} {
        set block [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
        set grown 1
        break
      }
    }
  }
  return $block
}

# The place past the end of the macro block for a split whose halfway
# point (x, y) is on it, or an empty list
proc detour_point {x y driver_x driver_y centre_x centre_y boxes} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [macro_block $x $y $boxes] x0 y0 x1 y1
  set core [[ord::get_db_block] getCoreArea]
  set step $dbu
  # A wire that must cross the block's height goes round its left or
  # right end, one that must cross its width round its bottom or top
  if {min($driver_y, $centre_y) < $y0 && max($driver_y, $centre_y) > $y1} {
    set candidates [list [list [expr {$x0 - $step}] $y] [list [expr {$x1 + $step}] $y]]
  } else {
    set candidates [list [list $x [expr {$y0 - $step}]] [list $x [expr {$y1 + $step}]]]
  }
  set best {}
  set shortest 0
  foreach candidate $candidates {
    lassign $candidate cx cy
    if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax] ||
        [on_macro $cx $cy $boxes]} {
      continue
    }
    set way [expr {abs($cx - $driver_x) + abs($cy - $driver_y) + abs($cx - $centre_x) + abs($cy - $centre_y)}]
    if {$best eq {} || $way < $shortest} {
      set best $candidate
      set shortest $way
    }
  }
  return $best
}

proc split_clock_net {net driver_x driver_y target cell radius} {
  global eco
  set boxes [macro_boxes $eco(macro_halo)]
  set loads {}
  foreach load [clock_load_slews $net] {
    lassign $load slew iterm pin
    if {$slew > $target} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $pin $iterm]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$radius * $dbu}]
  set added 0
  while {[llength $loads] > 0} {
    set far -1.0
    set seed {}
    foreach load $loads {
      set distance [expr {abs([lindex $load 0] - $driver_x) + abs([lindex $load 1] - $driver_y)}]
      if {$distance > $far} {
        set far $distance
        set seed $load
      }
    }
    set group {}
    set rest {}
    foreach load $loads {
      if {abs([lindex $load 0] - [lindex $seed 0]) + abs([lindex $load 1] - [lindex $seed 1]) <= $reach} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set loads $rest
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach load $group {
      set sum_x [expr {$sum_x + [lindex $load 0]}]
      set sum_y [expr {$sum_y + [lindex $load 1]}]
      lappend pins [lindex $load 2]
    }
    set count [llength $group]
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set x [expr {($driver_x + $centre_x) / 2.0}]
    set y [expr {($driver_y + $centre_y) / 2.0}]
    set buffer_cell $cell
    if {[on_macro $x $y $boxes]} {
      set buffer_cell $eco(crossing_buffer)
      set point [detour_point $x $y $driver_x $driver_y $centre_x $centre_y $boxes]
      if {$point ne {}} {
        lassign $point detour_x detour_y
        puts [format "clock split of %s: halfway point (%.1f, %.1f) on a macro, %s past the macros at (%.1f, %.1f) between the driver at (%.1f, %.1f) and loads at (%.1f, %.1f)" \
          [$net getName] [expr {$x / $dbu}] [expr {$y / $dbu}] $buffer_cell [expr {$detour_x / $dbu}] [expr {$detour_y / $dbu}] \
          [expr {$driver_x / $dbu}] [expr {$driver_y / $dbu}] [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
        set x $detour_x
        set y $detour_y
      } else {
        puts [format "clock split of %s: halfway point (%.1f, %.1f) on a macro and no free place past the macros, %s beside the driver at (%.1f, %.1f) for loads at (%.1f, %.1f)" \
          [$net getName] [expr {$x / $dbu}] [expr {$y / $dbu}] $buffer_cell \
          [expr {$driver_x / $dbu}] [expr {$driver_y / $dbu}] [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
        set x $driver_x
        set y $driver_y
      }
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name clkbuf_edge -net_name clknet_edge
    [[lindex [lindex $group 0] 3] getNet] setSigType CLOCK
    incr added
  }
  return $added
}
