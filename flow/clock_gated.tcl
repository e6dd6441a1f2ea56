# LEAVES BEHIND THE CLOCK GATES
# The tree builder gives a gated net of 40 registers an H-tree of 15
# buffers, since it halves the net until a part holds at most eight sinks
# and buffers every level. Here each gated net's registers are split by
# position into groups of at most eight, each behind one leaf buffer, and
# a gate with more leaves than it can drive gets one driver buffer in
# front of them. Sinks per leaf, leaf and driver sizes are derived in
# doc/constraints.rst (Clock tree).

# Splits a list of {x y item} into parts of at most size entries each, by
# halving along the wider side of the parts' box
proc clock_gated_groups {sinks size} {
  set count [llength $sinks]
  if {$count <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sinks [lsort -integer -index $index $sinks]

  # Parts take whole groups, so that no leaf is left half empty
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {(($groups + 1) / 2) * $count / $groups}]
  return [concat [clock_gated_groups [lrange $sinks 0 [expr {$first - 1}]] $size] \
    [clock_gated_groups [lrange $sinks $first end] $size]]
}

# Places a new buffer between net and the given input pins, at their mean
# position, and returns it
proc clock_gated_buffer {net iterms master prefix} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master [$block makeNewInstName NULL $prefix]]
  set branch [odb::dbNet_create $block [$block makeNewNetName NULL clknet_$prefix]]
  $branch setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The y that parts the rows of the given macros, at the mean of their
# centres, or "" with no such macro
proc clock_gated_split {macro_pattern} {
  set sum 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $macro_pattern [$inst getName]]} {
      set box [$inst getBBox]
      incr sum [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Returns the gated nets, which the tree builder is then not given
proc clock_gated_leaves {gate_pattern leaf driver size direct {side_macros {}}} {
  set block [ord::get_db_block]
  set leaf_master [[ord::get_db] findMaster $leaf]
  set driver_master [[ord::get_db] findMaster $driver]
  if {$leaf_master eq "NULL" || $driver_master eq "NULL"} {
    error "clock gated: no master $leaf or $driver"
  }
  set nets {}
  set leaves 0
  set drivers 0
  set split [expr {[llength $side_macros] ? [clock_gated_split $side_macros] : ""}]
  foreach inst [$block getInsts] {
    if {![string match $gate_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      error "clock gated: [$inst getName] drives no net"
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {[llength $sinks] == 0} {
      error "clock gated: [$net getName] has no sinks"
    }
    lappend nets $net

    # Registers on both sides of the Gram rows get a driver on each side, at
    # the mean of that side's registers, so that no leaf spans the rows
    set sides [list $sinks]
    if {$split ne ""} {
      set below {}
      set above {}
      foreach sink $sinks {
        if {[lindex $sink 1] < $split} {
          lappend below $sink
        } else {
          lappend above $sink
        }
      }
      if {[llength $below] > 0 && [llength $above] > 0} {
        set sides [list $below $above]
      }
    }

    # The gate drives the two sides through a driver beside it, since its
    # own output cannot reach across the rows (run r24, trial tx: 0.42 pF
    # and 2.6 ns of slew on a collar gate's output)
    set top $net
    if {[llength $sides] == 2} {
      set buffer [clock_gated_buffer $net [lmap sink $sinks {lindex $sink 2}] $driver_master clkbuf_gate_driver]
      $buffer setLocation {*}[$inst getLocation]
      set top [[$buffer findITerm X] getNet]
      incr drivers
    }
    foreach side $sides {
      set groups [clock_gated_groups $side $size]

      # More leaves than the gate drives get a driver buffer beside the gate,
      # since the gate can stand far from its registers, or with two sides
      # one at the mean of each side's registers
      set feed $top
      if {[llength $groups] > $direct} {
        set buffer [clock_gated_buffer $top [lmap sink $side {lindex $sink 2}] $driver_master clkbuf_gate_driver]
        if {[llength $sides] == 1} {
          $buffer setLocation {*}[$inst getLocation]
        }
        set feed [[$buffer findITerm X] getNet]
        incr drivers
      }
      foreach group $groups {
        clock_gated_buffer $feed [lmap sink $group {lindex $sink 2}] $leaf_master clkbuf_gate_leaf
        incr leaves
      }
    }
  }
  puts "clock gated: [llength $nets] gated nets, $leaves leaf buffers, $drivers driver buffers"
  return $nets
}
