# LOADS BEYOND A DETOUR
# repair_design buffers a net along its Steiner tree, which runs straight
# through the Gram rows and the reference macros. The routed wire goes round
# them, up to five times as long (run r08: net13448, 613 um between its pins,
# 1,543 um routed), so pins that the timer finds over their slew or
# capacitance limit are left as they are. Here each such load gets a buffer
# beside it, and a driver over its limit hands its far loads to buffers
# beside it. The limits are read with the parasitics loaded, global routes
# or extraction, at each corner.
proc limit_report {corner check count} {
  sta::redirect_string_begin
  report_check_types $check -corner $corner -max_count $count -digits 4
  return [sta::redirect_string_end]
}

# Pins within margin percent of their limit, as {name limit value}
proc near_limit_pins {corner check margin count} {
  set pins {}
  set lines 0
  set kept 0
  foreach line [split [limit_report $corner $check $count] \n] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)} \
            $line -> name limit value slack]} {
      continue
    }
    incr lines
    if {$value > $limit * (1.0 - $margin / 100.0)} {
      dict set pins $name [list $limit $value]
      incr kept
    }
  }
  if {$lines >= $count && $kept == $lines} {
    error "far_loads: all $count pins of $check at $corner are near the limit; raise the count"
  }
  return $pins
}

# The database pin of a pin named in a timing report. The report prints
# names as the timer reads them; a register's name such as
# gram_compare_data[26]$_DFF_P_ has escaped brackets in the database, so
# that dbBlock findITerm returns NULL for it. Up to run r10 that NULL was
# skipped, and every register output near its limit was left out (74 at
# slow on r10's ECO database, none found). A pin that the timer cannot
# map back is an error.
proc report_iterm {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    set port [get_ports -quiet $name]
    if {[llength $port] == 1} {
      return NULL
    }
    error "far_loads: report pin $name not found by the timer"
  }
  set iterm [sta::sta_to_db_pin [lindex $pins 0]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "far_loads: report pin $name has no database pin"
  }
  return $iterm
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Groups of at most size loads, none more than distance um from its first
proc load_groups {iterms distance size} {
  set loads {}
  foreach iterm $iterms {
    lappend loads [list {*}[pin_location $iterm] $iterm]
  }
  set loads [lsort -integer -index 0 $loads]
  set groups {}
  foreach load $loads {
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      lassign [lindex $group 0] first_x first_y
      if {[llength $group] < $size
          && (abs([lindex $load 0] - $first_x) + abs([lindex $load 1] - $first_y)) / 1000.0 <= $distance} {
        lset groups $index [concat $group [list $load]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $load]
    }
  }
  return $groups
}

# The buffer stands at the group's centre, or at a given location
proc buffer_group {group cell {location {}}} {
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach load $group {
    lassign $load x y iterm
    incr sum_x $x
    incr sum_y $y
    lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  if {[llength $location] == 2} {
    lassign $location sum_x sum_y
    set count 1
  } else {
    set count [llength $group]
  }
  set x [expr {$sum_x / $count / 1000.0}]
  set y [expr {$sum_y / $count / 1000.0}]
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name far_load -net_name far_load_net
}

proc repair_far_loads {corners margin cell distance size count} {
  set block [ord::get_db_block]
  set far_loads [dict create]
  set drivers [dict create]
  foreach corner $corners {
    foreach check {-max_slew -max_capacitance} {
      dict for {name figures} [near_limit_pins $corner $check $margin $count] {
        set iterm [report_iterm $name]
        if {$iterm eq "NULL"} {
          # a port: its load is the specification's, not a net to buffer
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          dict set drivers [$net getName] $iterm
        } else {
          dict lappend far_loads [$net getName] $iterm
        }
      }
    }
  }

  # A driver over its limit keeps its near loads, and its far ones go behind
  # buffers beside it, which drive the long wire
  set inserted 0
  dict for {net_name driver} $drivers {
    lassign [pin_location $driver] driver_x driver_y
    set far {}
    foreach iterm [[$driver getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [pin_location $iterm] x y
      if {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0 > $distance} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    foreach group [load_groups $far $distance $size] {
      buffer_group $group $cell [list $driver_x $driver_y]
      incr inserted
    }
    dict unset far_loads $net_name
  }

  dict for {net_name iterms} $far_loads {
    foreach group [load_groups [lsort -unique $iterms] $distance $size] {
      buffer_group $group $cell
      incr inserted
    }
  }
  puts "far loads: [dict size $drivers] drivers and [dict size $far_loads] nets with loads near their limits, $inserted buffers"
  return $inserted
}
