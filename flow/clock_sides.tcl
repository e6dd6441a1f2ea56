# CLOCK TREE PER SIDE OF THE GRAM ROWS
# The Gram rows block Metal1 to Metal4 across most of the core's width, and
# the tree builder's branches crossed them on its straight-line estimate (24
# clock nets on run r11's tree). Their routes then went round the rows, and
# the clock repairs after the tree buffered them in series. Here the sinks
# of the core clock net are split at the corridor between the rows onto two
# nets, each behind a tap buffer in the centre gap, one above the rows and
# one below, and the tree builder builds each side on its own.

# Corridor height and centre-gap position from the macros that match
proc clock_sides_geometry {pattern halo} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] < 2} {
    error "clock sides: fewer than two macros match $pattern"
  }
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set west [tcl::mathfunc::max {*}[lmap box $boxes {expr {[lindex $box 2] <= $middle ? [lindex $box 2] : 0}}]]
  set east [tcl::mathfunc::min {*}[lmap box $boxes {expr {[lindex $box 0] >= $middle ? [lindex $box 0] : 1e12}}]]
  if {$west == 0 || $east == 1e12} {
    error "clock sides: no macros on both sides of the core's centre"
  }
  set reach [expr {int($halo * [$block getDbUnitsPerMicron])}]
  return [list [expr {($bottom + $top) / 2}] [expr {($west + $east) / 2}] \
    [expr {$top + $reach}] [expr {$bottom - $reach}]]
}

# Returns the two side nets
proc clock_sides {mux_name buffer pattern halo} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    error "clock sides: no instance $mux_name"
  }
  set root [[$mux findITerm X] getNet]
  lassign [clock_sides_geometry $pattern $halo] split gap_x above_y below_y
  set master [[ord::get_db] findMaster $buffer]
  if {$master eq "NULL"} {
    error "clock sides: no master $buffer"
  }

  set taps [dict create]
  foreach {side y} [list above $above_y below $below_y] {
    set inst [odb::dbInst_create $block $master "clkbuf_side_${side}_[$root getName]"]
    set net [odb::dbNet_create $block "[$root getName]_$side"]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    $inst setLocation $gap_x $y
    $inst setPlacementStatus PLACED
    dict set taps $side [list $inst $net]
  }

  set count [dict create above 0 below 0]
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set side [expr {$y > $split ? "above" : "below"}]
    $iterm disconnect
    $iterm connect [lindex [dict get $taps $side] 1]
    dict incr count $side
  }
  foreach side {above below} {
    [[lindex [dict get $taps $side] 0] findITerm A] connect $root
  }
  puts [format "clock sides of %s: split at y %.1f um, %d sinks above and %d below, taps at x %.1f um" \
    [$root getName] [expr {$split / $dbu}] [dict get $count above] [dict get $count below] [expr {$gap_x / $dbu}]]
  return [list [lindex [dict get $taps above] 1] [lindex [dict get $taps below] 1]]
}

# Every net of the clock network below the ports, through muxes, gates and
# buffers. With -clk_nets the tree builder builds only the nets named, so a
# gated net left out would get no tree. Nets in skip are left out with
# everything below them. With compact {size diameter}, a net of at most
# size loads that lie, with the driver, within diameter um in x and y is
# left out, since its driver reaches them without a tree.
proc clock_network_nets {ports {skip {}} {compact {}}} {
  set block [ord::get_db_block]
  set todo {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "clock sides: no port $port"
    }
    lappend todo [$bterm getNet]
  }
  set seen [dict create]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    if {$net in $skip} {
      continue
    }
    dict set seen [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {lgcp|mux2|buf_|inv_} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  if {[llength $compact] == 0} {
    return [dict keys $seen]
  }
  lassign $compact size diameter
  set reach [expr {$diameter * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set nets {}
  dict for {name net} $seen {
    set xs {}
    set ys {}
    set loads 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      incr loads [$iterm isInputSignal]
    }
    if {$loads <= $size && [llength $xs] > 0 && [llength [$net getBTerms]] == 0
        && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $reach
        && [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $reach} {
      puts "clock nets: [$net getName] left to its driver, $loads loads"
      continue
    }
    lappend nets $name
  }
  return $nets
}
