# MACRO CLOCK LATENCY
# Sourced by flow/cts.tcl once the tree is built and the clocks propagate.
#
# The tree builder balances the macros against the registers with chains of
# delay buffers, and on run r07 it left them 0.2 to 0.8 ns later than the
# registers' mean arrival at the slow corner (u_ref1 at 4.08 ns against
# 3.25 ns). A late macro clock costs the read paths, which bind (A_DOUT to
# the collar's dout_q missed setup by up to 0.06 ns), and it raises the
# hold that the macro inputs need, which delay cells then supply. The write
# paths into the macros had 4.4 ns of setup to spare. So each macro is
# clocked cts(macro_early) before the mean arrival of the core_clk
# registers: a new buffer beside the macro, driven from the ancestor net
# of its leaf whose arrival gives that latency, takes both clock pins
# (A_CLK and A_BIST_CLK stay on one net), and the buffers that then drive
# nothing are removed.

proc macro_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc macro_clock_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# The latest arrival at the pin over the clocks that reach it. In the flow's
# constraints both core_clk and tck pass the core clock mux onto the same
# tree, so only differences between pins are used.
proc macro_clock_arrival {inst_name pin_name} {
  return [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
}

# Mean slow-corner arrival at the clock pins of the core_clk registers
proc macro_clock_register_mean {} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "macro clock: no core_clk register found"
  }
  return [expr {$sum / $count}]
}

# The chain of buffers above a macro's leaf: a list of {net driver arrival},
# where arrival is the slow-corner arrival at the driver's input.
proc macro_clock_chain {leaf} {
  set chain {}
  set net $leaf
  while {$net ne "NULL"} {
    set driver [macro_clock_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      break
    }
    lappend chain [list $net $inst [macro_clock_arrival [$inst getName] A]]
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# Remove the buffers that drive nothing, from the given net upwards
proc macro_clock_prune {net} {
  set removed 0
  while {$net ne "NULL" && [macro_clock_loads $net] == 0} {
    set driver [macro_clock_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      break
    }
    set above [[$inst findITerm A] getNet]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
  return $removed
}

proc macro_clock_balance {early tolerance passes fanout_limit} {
  set block [ord::get_db_block]
  set macros [lsort [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getName
  }]]
  set report {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set mean [macro_clock_register_mean]
    set target [expr {$mean - $early}]
    set moved 0
    foreach name $macros {
      set inst [$block findInst $name]
      set arrival [macro_clock_arrival $name A_CLK]
      if {$arrival <= $target + $tolerance} {
        continue
      }
      set clock_pins [list [$inst findITerm A_CLK] [$inst findITerm A_BIST_CLK]]
      set leaf [[lindex $clock_pins 0] getNet]
      set chain [macro_clock_chain $leaf]
      if {[llength $chain] < 2} {
        continue
      }
      # Delay of the leaf stage, kept by the new buffer
      set leaf_delay [expr {$arrival - [lindex $chain 0 2]}]
      # Nets above the leaf that carry only this macro's chain
      set exclusive [expr {[macro_clock_loads $leaf] == 2}]
      set choice -1
      for {set k 1} {$k < [llength $chain]} {incr k} {
        set net [lindex $chain $k 0]
        set estimate [expr {[lindex $chain [expr {$k - 1}] 2] + $leaf_delay}]
        set fits [expr {$exclusive || [macro_clock_loads $net] < $fanout_limit}]
        if {$fits} {
          set choice $k
          if {$estimate <= $target} {
            break
          }
        }
        set exclusive [expr {$exclusive && [macro_clock_loads $net] == 1}]
      }
      if {$choice < 0} {
        continue
      }
      set source [lindex $chain $choice 0]
      set leaf_buffer [lindex $chain 0 1]
      set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] \
        [$block makeNewInstName NULL clkbuf_macro]]
      set net [odb::dbNet_create $block [$block makeNewNetName NULL clknet_macro]]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $net
      foreach pin $clock_pins {
        $pin disconnect
        $pin connect $net
      }
      $buffer setLocation {*}[$leaf_buffer getLocation]
      $buffer setPlacementStatus PLACED
      set removed [macro_clock_prune $leaf]
      lappend report [format "pass %d %-18s %+.3f ns against the mean: driven from %s, %d levels up, %d buffers removed" \
        $pass $name [expr {$arrival - $mean}] [$source getName] $choice $removed]
      incr moved
    }
    if {$moved == 0} {
      break
    }
    detailed_placement
  }
  estimate_parasitics -placement
  set mean [macro_clock_register_mean]
  lappend report [format "macros aimed %.3f ns before the mean arrival at the core_clk registers (slow)" $early]
  foreach name $macros {
    lappend report [format "%-18s A_CLK %+.3f ns against the mean" $name \
      [expr {[macro_clock_arrival $name A_CLK] - $mean}]]
  }
  return $report
}
