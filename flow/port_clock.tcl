# PORT REGISTER LEAVES, FOR THE ECO
# Sourced by flow/eco_round.tcl. Sign-off judges the spread of clock
# arrival over the registers behind a clock's ports (port skew, 0.5 ns on
# bus_clk). In run r10 the 72 evt_out registers sat in one cluster at the
# east edge, x 2177 to 2250 um, but the tree builder fed their nine leaves
# from different branches: clkbuf_leaf_17_bus_clock at (2200, 624) um hung
# on a branch from (983, 975) um that went round the Gram rows, through
# seven buffers added by the clock edge repairs, and its eight registers
# were clocked 0.684 ns after the mean of the 144 port registers at slow
# (evt_out[41] at 3.859 ns against 3.175 ns). Its neighbour
# clkbuf_leaf_25_bus_clock at (2198, 559) um, on a short branch, was on
# time.
#
# Here a leaf whose port registers are late by more than the target moves
# to the net that feeds the leaf of the nearest on-time port register of
# the same clock, if that net's driver is a buffer with room under the
# fanout limit. The buffers above the moved leaf that then drive nothing
# are removed. The changed nets are routed again by the caller, and the
# next round reads them extracted; the hold repair of the last round times
# the paths that the move changed.

proc port_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  return NULL
}

proc port_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Registers of the clock behind the ports that match the patterns: the
# startpoints of the outputs and the endpoints of the inputs.
proc port_registers {clock patterns} {
  set block [ord::get_db_block]
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[get_ports -quiet $pattern]
  }
  if {[llength $ports] == 0} {
    error "port clock: no port matches $patterns"
  }
  set inputs {}
  set outputs {}
  foreach port $ports {
    switch [get_property $port direction] {
      input {lappend inputs $port}
      output {lappend outputs $port}
    }
  }
  # The timer's paths: the startpoint of each output's worst path, and the
  # endpoints of the paths from each input
  set pins {}
  if {[llength $outputs] > 0} {
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1] {
      lappend pins [get_property $path startpoint]
    }
  }
  foreach input $inputs {
    foreach path [find_timing_paths -from $input -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend pins [get_property $path endpoint]
    }
  }
  set registers [dict create]
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "port clock: [get_full_name $pin] has no database pin"
    }
    set inst [$iterm getInst]
    set clock_pin [port_clock_pin $inst]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set sta_pin [sta::find_pin "[$inst getName]/CLK"]
    if {[lsearch -exact [lmap c [get_property $sta_pin clocks] {get_name $c}] $clock] < 0} {
      continue
    }
    dict set registers [$inst getName] [list $clock_pin [get_property $sta_pin arrival_max_rise]]
  }
  return $registers
}

# Returns the nets whose loads changed, as a dict name -> net, and the
# number of leaves moved.
proc repair_port_clock {clock patterns target fanout_limit} {
  set block [ord::get_db_block]
  set registers [port_registers $clock $patterns]
  if {[dict size $registers] == 0} {
    error "port clock: no $clock register behind $patterns"
  }
  set sum 0.0
  dict for {name entry} $registers {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / [dict size $registers]}]

  # Leaves: the buffer driving each register's clock net
  set late_leaves [dict create]
  set good_leaves [dict create]
  set worst 0.0
  dict for {name entry} $registers {
    lassign $entry clock_pin arrival
    set worst [expr {max($worst, abs($arrival - $mean))}]
    set driver [port_clock_driver [$clock_pin getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set leaf [$driver getInst]
    if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
      continue
    }
    if {$arrival > $mean + $target} {
      dict set late_leaves [$leaf getName] $leaf
    } elseif {abs($arrival - $mean) <= $target / 2.0} {
      dict set good_leaves [$leaf getName] $leaf
    }
  }
  set changed [dict create]
  set moved 0
  set removed 0
  dict for {leaf_name leaf} $late_leaves {
    if {[dict exists $good_leaves $leaf_name]} {
      continue
    }
    lassign [$leaf getLocation] x y
    set best NULL
    set best_distance 0
    dict for {good_name good} $good_leaves {
      set parent [[$good findITerm A] getNet]
      set parent_driver [port_clock_driver $parent]
      if {$parent_driver eq "NULL"
          || ![string match sg13g2_buf_* [[[$parent_driver getInst] getMaster] getName]]} {
        continue
      }
      set loads 0
      foreach iterm [$parent getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads >= $fanout_limit} {
        continue
      }
      lassign [$good getLocation] gx gy
      set distance [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $parent
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      puts "port clock: no on-time parent with room for $leaf_name"
      continue
    }
    set input [$leaf findITerm A]
    set old [$input getNet]
    if {$old eq $best} {
      continue
    }
    $input disconnect
    $input connect $best
    dict set changed [$best getName] $best
    dict set changed [$old getName] $old
    puts [format "port clock: %s moved from %s to %s, %.1f um from its on-time neighbour" \
      $leaf_name [$old getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr moved
    # Buffers above that now drive nothing
    set net $old
    while {$net ne "NULL"} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} {
        break
      }
      set driver [port_clock_driver $net]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set inst [$driver getInst]
      set above [[$inst findITerm A] getNet]
      dict unset changed [$net getName]
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $above
      if {$net ne "NULL"} {
        dict set changed [$net getName] $net
      }
    }
  }
  puts [format "port clock %s: %d registers, mean %.3f ns, worst %.3f ns from it; %d leaves moved, %d buffers removed (target %.3f ns)" \
    $clock [dict size $registers] $mean $worst $moved $removed $target]
  return [list $changed $moved]
}
