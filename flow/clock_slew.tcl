# CLOCK EDGES
# repair_design leaves clock nets alone, and the tree builder sizes its
# buffers for skew, not for the transition limit. On a clock net whose worst
# load is within margin percent of the limit, the loads over that target
# move behind a new buffer halfway between the driver and their centre.
# Cells are not resized here: a master swapped under incremental global
# routing stopped the next repair with GRT-0703. Nets driven by other cells
# (clock muxes and gates) are counted and left to the tree builder.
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

proc split_clock_net {net driver_x driver_y target cell} {
  set sum_x 0
  set sum_y 0
  set pins {}
  set iterms {}
  foreach load [clock_load_slews $net] {
    lassign $load slew iterm pin
    if {$slew > $target} {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      lappend pins $pin
      lappend iterms $iterm
    }
  }
  if {[llength $pins] == 0} {
    return 0
  }
  set count [llength $pins]
  set x [expr {($driver_x + $sum_x / $count) / 2000.0}]
  set y [expr {($driver_y + $sum_y / $count) / 2000.0}]
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name clkbuf_edge -net_name clknet_edge
  [[lindex $iterms 0] getNet] setSigType CLOCK
  return 1
}

proc repair_clock_slew {limit margin buffers cell passes} {
  set block [ord::get_db_block]
  set target [expr {$limit * (1.0 - $margin / 100.0)}]
  set added 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set split 0
    set others 0
    set worst 0.0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set slew [clock_load_slew $net]
      set worst [expr {max($worst, $slew)}]
      if {$slew <= $target} {
        continue
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $buffers} {
        lassign [$driver getAvgXY] found x y
      } elseif {$driver eq "NULL" && [llength [$net getBTerms]] == 1} {
        lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
      } else {
        incr others
        continue
      }
      incr split [split_clock_net $net $x $y $target $cell]
    }
    puts [format "clock slew pass %d: worst %.3f ns before, %d buffers added, %d nets over with other drivers (target %.3f ns)" \
      $pass $worst $split $others $target]
    incr added $split
    if {$split == 0} {
      break
    }
  }
  return $added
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
