# CLOCK EDGES
# repair_design leaves clock nets alone, and the tree builder sizes its
# buffers for skew, not for the transition limit. On a clock net whose worst
# load is within margin percent of the limit, the driver is first upsized
# where the caller allows it (before global routing only: a master swapped
# under incremental global routing stopped the next repair with GRT-0703).
# Otherwise the loads over that target are grouped by position, and each
# group moves behind a new buffer halfway between the driver and the group's
# centre. In run r09 one buffer served loads on both sides of its driver,
# sat between them, and the next passes strung a chain of buffers through
# the Gram corridor to an event bus leaf (1.3 ns of port skew). Nets driven
# by other cells (clock muxes and gates) are counted and left to the tree
# builder.
proc clock_load_slews {net} {
  set slews {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "clock slew: [[$iterm getInst] getName] not found by the timer"
    }
    lappend slews [list [get_property $pin slew_max] $iterm $pin]
  }
  return $slews
}

proc clock_load_slew {net} {
  set worst 0.0
  foreach load [clock_load_slews $net] {
    set worst [expr {max($worst, [lindex $load 0])}]
  }
  return $worst
}

# Loads over the target, in groups: each group takes the load farthest from
# the driver and every other such load within radius microns of it.
proc split_clock_net {net driver_x driver_y target cell radius} {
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
    set x [expr {($driver_x + $sum_x / $count) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / $count) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name clkbuf_edge -net_name clknet_edge
    [[lindex [lindex $group 0] 3] getNet] setSigType CLOCK
    incr added
  }
  return $added
}

# sizes: the buffer masters in rising drive that a driver may be swapped
# along, or an empty list where no master may be swapped.
proc repair_clock_slew {limit margin buffers cell passes radius {sizes {}}} {
  set block [ord::get_db_block]
  set target [expr {$limit * (1.0 - $margin / 100.0)}]
  set added 0
  set upsized 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set split 0
    set sized 0
    set others 0
    set worst 0.0
    set over {}
    set swapped 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set slew [clock_load_slew $net]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $target} {
        lappend over $net
      }
    }
    foreach net $over {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $buffers} {
        set inst [$driver getInst]
        set index [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$index >= 0 && $index < [llength $sizes] - 1} {
          set master [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
          if {$master eq "NULL"} {
            error "clock slew: no master [lindex $sizes [expr {$index + 1}]]"
          }
          $inst swapMaster $master
          incr sized
          set swapped 1
          continue
        }
        lassign [$driver getAvgXY] found x y
      } elseif {$driver eq "NULL" && [llength [$net getBTerms]] == 1} {
        lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
      } else {
        incr others
        continue
      }
      # A master swapped through the database leaves the estimator's
      # parasitics stale, and the next insert_buffer stopped with EST-0104
      # (inconsistent parasitics state) on release 2.0's tree stage. Swaps
      # come only before global routing, so placement parasitics are
      # estimated again before the next insertion.
      if {$swapped} {
        estimate_parasitics -placement
        set swapped 0
      }
      incr split [split_clock_net $net $x $y $target $cell $radius]
    }
    puts [format "clock slew pass %d: worst %.3f ns before, %d drivers upsized, %d buffers added, %d nets over with other drivers (target %.3f ns)" \
      $pass $worst $sized $split $others $target]
    incr added $split
    incr upsized $sized
    if {$split + $sized == 0} {
      break
    }
  }
  return [expr {$added + $upsized}]
}
# The limit stands once, in the SDC
proc sdc_clock_transition {files} {
  set limits {}
  foreach file $files {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $line -> value]} {
        lappend limits $value
      }
    }
    close $channel
  }
  if {[llength $limits] == 0} {
    error "no set_max_transition -clock_path in $files"
  }
  return [tcl::mathfunc::min {*}$limits]
}
