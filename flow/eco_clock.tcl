# CLOCK SPLITS AROUND MACROS, FOR THE ECO
# Sourced after flow/clock_slew.tcl by flow/eco_round.tcl, whose split it
# replaces. In run r10's global route database the clock nets left over
# 0.28 ns ran from a buffer above the Gram rows to loads below them (for
# example clknet_edge19543 from y 740 to 542 um). A split buffer halfway
# between them fell on the macros and was legalized back beside its driver,
# so the new net crossed the rows again, and three passes did not converge.
# A split point that falls on a macro or its halo means that the wire to
# the group must go round the macro whichever side the buffer stands. In
# run r10 such a buffer stood at the group's centre, below the rows, and
# the detour was driven into its input by the old driver, a buf_8:
# clkbuf_edge19561 drove 0.195 pF, and clkbuf_edge20330/A reached 0.346 ns
# at slow. The new buffer now stands beside the driver, on the driver's
# side of the macro, and is the strongest clock buffer (eco(crossing_buffer)),
# so that it drives the detour itself.
# The tree and global route stages keep the split of flow/clock_slew.tcl
# for now: a change there changes their results, which needs a run of its
# own.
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
      puts [format "clock split of %s: halfway point (%.1f, %.1f) on a macro, %s beside the driver at (%.1f, %.1f) for loads at (%.1f, %.1f)" \
        [$net getName] [expr {$x / $dbu}] [expr {$y / $dbu}] $eco(crossing_buffer) \
        [expr {$driver_x / $dbu}] [expr {$driver_y / $dbu}] [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
      set x $driver_x
      set y $driver_y
      set buffer_cell $eco(crossing_buffer)
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name clkbuf_edge -net_name clknet_edge
    [[lindex [lindex $group 0] 3] getNet] setSigType CLOCK
    incr added
  }
  return $added
}
