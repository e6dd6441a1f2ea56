# BUS TREE AGAINST THE CORE TREE
# Sourced by flow/shift_hold.tcl, in shift, once the tree is built.
#
# In shift and capture both clock muxes pass tck, and every port budget
# counts from the mean arrival at the core registers. The bus tree is
# shallower than the core tree: in run r07 the event bus registers were
# clocked 1.13 ns before that mean at slow in shift (sign-off's port skew
# limit is 1.2 ns), and evt_out missed output hold by 0.075 ns at fast.
# Buffers at the root of the bus tree, behind its clock mux, bring the
# bus registers' mean latency below the mux to the core registers' mean
# latency below theirs. In the functional modes the bus clock is
# asynchronous to the others and its port budgets count from its own mean
# arrival, so its latency does not matter there.

# The registers below a clock net: through every cell whose output is a
# clock net and through the clock gates, down to the CLK pins.
proc bus_clock_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set passes [string match sg13g2_*lgcp* [[$inst getMaster] getName]]
    if {!$passes && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers [$inst getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"
          && ($passes || [[$output getNet] getSigType] eq "CLOCK")} {
        lappend registers {*}[bus_clock_registers [$output getNet]]
      }
    }
  }
  return $registers
}

# Mean latency of those registers below the mux, at slow. The stage runs in
# shift, where tck alone reaches both trees.
proc bus_clock_latency {mux} {
  set output [$mux findITerm X]
  set start [get_property [get_pins [$mux getName]/X] arrival_max_rise]
  set registers [bus_clock_registers [$output getNet]]
  if {[llength $registers] == 0} {
    error "bus clock: no register below [$mux getName]"
  }
  set sum 0.0
  foreach name $registers {
    set sum [expr {$sum + [get_property [get_pins $name/CLK] arrival_max_rise] - $start}]
  }
  return [list [expr {$sum / [llength $registers]}] [llength $registers]]
}

proc bus_clock_balance {bus_mux core_mux buffer tolerance limit} {
  set block [ord::get_db_block]
  set report {}
  set mux [$block findInst $bus_mux]
  set core_mux [$block findInst $core_mux]
  if {$mux eq "NULL" || $core_mux eq "NULL"} {
    error "bus clock: no instance $bus_mux or $core_mux"
  }
  lassign [$mux getLocation] x y
  for {set added 0} {$added <= $limit} {incr added} {
    estimate_parasitics -placement
    lassign [bus_clock_latency $mux] bus bus_count
    lassign [bus_clock_latency $core_mux] core core_count
    lappend report [format "%2d buffers: %d bus registers at %.3f ns, %d core registers at %.3f ns below their muxes (slow)" \
      $added $bus_count $bus $core_count $core]
    if {$bus >= $core - $tolerance || $added == $limit} {
      break
    }
    set net [[$mux findITerm X] getNet]
    insert_buffer -net [$net getName] -buffer_cell $buffer -location [list \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name bus_clock_delay_$added -net_name bus_clock_delay_net_$added
    # insert_buffer may append a number to the names that it is given
    set inserted NULL
    foreach iterm [[[$mux findITerm X] getNet] getITerms] {
      if {[string match bus_clock_delay_${added}* [[$iterm getInst] getName]]} {
        set inserted [$iterm getInst]
      }
    }
    if {$inserted eq "NULL"} {
      error "bus clock: the buffer inserted behind $bus_mux was not found"
    }
    foreach iterm [$inserted getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        [$iterm getNet] setSigType CLOCK
      }
    }
  }
  return $report
}
