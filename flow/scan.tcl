# Sourced by detail_place.tcl after global placement, before repair and
# legalization, so that the scan nets get buffered with the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_of {name} {
  return [[ord::get_db] findMaster $name]
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$block makeNewNetName NULL scan]]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst point} {
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

# CLOCK DOMAINS
# The clock pin is traced back through inverters, buffers and clock gates to
# a clock mux or the tck port. An odd number of inverters marks a flop that
# takes the falling edge.
proc clock_domain {inst} {
  global scan net_domain
  set start [[$inst findITerm CLK] getNet]
  if {[info exists net_domain($start)]} {
    return $net_domain($start)
  }
  set net $start
  set edge rise
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "tck"} {
        return [set net_domain($start) [list tck $edge]]
      }
      error "scan: [$inst getName] is clocked from port [$bterm getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      error "scan: clock net [$net getName] of [$inst getName] has no driver"
    }
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    if {[dict exists $scan(clock_muxes) $name]} {
      return [set net_domain($start) [list [dict get $scan(clock_muxes) $name] $edge]]
    } elseif {[string match sg13g2_inv* $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      error "scan: clock of [$inst getName] passes $name ($master)"
    }
  }
}

# FLOPS
# Every scan flop is found by its SCD pin. The TAP controller, the
# instruction register and test mode stay off the chains and have their
# scan pins tied low.
set flops {}
set unscanned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set keep_off 0
  foreach pattern $scan(unscanned) {
    if {[string match $pattern $name]} {
      set keep_off 1
    }
  }
  if {$keep_off} {
    lappend unscanned $inst
  } else {
    lappend flops $inst
  }
}

set tie_master [master_of [lindex $synth(tie_lo) 0]]
set tie_pin [lindex $synth(tie_lo) 1]
set tied_pins {}
foreach inst $unscanned {
  lappend tied_pins [$inst findITerm SCD] [$inst findITerm SCE]
}
for {set first 0} {$first < [llength $tied_pins]} {incr first $floorplan(tie_fanout)} {
  set pins [lrange $tied_pins $first [expr {$first + $floorplan(tie_fanout) - 1}]]
  set tie [odb::dbInst_create $block $tie_master [$block makeNewInstName NULL scan_tie]]
  set net [odb::dbNet_create $block [$block makeNewNetName NULL scan_tie]]
  [$tie findITerm $tie_pin] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  place_at $tie [centre [[lindex $pins 0] getInst]]
}

# Domains, and the second stage that must follow each synchronizer's first
set domain_flops [dict create core {} bus {} tck {} tck_fall {}]
set follower [dict create]
foreach inst $flops {
  lassign [clock_domain $inst] domain edge
  if {$edge eq "fall"} {
    if {$domain ne "tck"} {
      error "scan: falling-edge flop [$inst getName] outside the tck domain"
    }
    set domain tck_fall
  }
  set domain_of($inst) $domain
  if {[string match $scan(first_stage) [$inst getName]]} {
    set next {}
    foreach iterm [[output_net $inst Q] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      error "scan: synchronizer stage [$inst getName] feeds [llength $next] flops"
    }
    dict set follower $inst [lindex $next 0]
  }
}
set second_stages [dict values $follower]
foreach inst $flops {
  if {$inst ni $second_stages} {
    dict lappend domain_flops $domain_of($inst) $inst
  }
}

# ORDER
# Placement order within a group: strips of scan(strip) um from south to
# north, walked east and west in turn.
proc serpentine {insts} {
  global scan dbu
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set strip [expr {int($y / ($scan(strip) * $dbu))}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc by_x {insts {order -increasing}} {
  set keyed [lmap inst $insts {list [lindex [centre $inst] 0] $inst}]
  return [lmap item [lsort -integer $order -index 0 $keyed] {lindex $item 1}]
}

proc with_followers {insts} {
  global follower
  set result {}
  foreach inst $insts {
    lappend result $inst
    while {[dict exists $follower $inst]} {
      set inst [dict get $follower $inst]
      lappend result $inst
    }
  }
  return $result
}

# A register behind a clock gate is clocked later than the rest by the gate
# and its driver, 0.51 ns at slow in run r21, where chain 0 ended on one.
# In shift sign-off takes each chain's first and last registers as port
# registers of tck, so no chain starts or ends on one. The nearest register
# that is ungated and not a synchronizer stage takes that place.
proc gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return 1
    }
    if {![string match sg13g2_inv* $master] && ![string match sg13g2_buf* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc movable_end {inst} {
  global follower
  return [expr {![dict exists $follower $inst] && $inst ni [dict values $follower] && ![gated $inst]}]
}

proc ungated_ends {insts fix_head} {
  if {[gated [lindex $insts end]]} {
    for {set index [expr {[llength $insts] - 1}]} {$index >= 0} {incr index -1} {
      if {[movable_end [lindex $insts $index]]} {
        break
      }
    }
    if {$index < 0} {
      error "scan: no ungated register to end a chain"
    }
    set inst [lindex $insts $index]
    set insts [concat [lreplace $insts $index $index] [list $inst]]
  }
  if {$fix_head && [gated [lindex $insts 0]]} {
    for {set index 0} {$index < [llength $insts]} {incr index} {
      if {[movable_end [lindex $insts $index]]} {
        break
      }
    }
    if {$index == [llength $insts]} {
      error "scan: no ungated register to start a chain"
    }
    set inst [lindex $insts $index]
    set insts [concat [list $inst] [lreplace $insts $index $index]]
  }
  return $insts
}

# Bus registers run from east to west into the westmost chain. TCK
# registers lead the chain under the TAP; the falling-edge ones come first,
# right behind scan_in, where each still shifts one bit a cycle.
set chains $scan(chains)
set bus [with_followers [by_x [dict get $domain_flops bus] -decreasing]]
set test [with_followers [concat [dict get $domain_flops tck_fall] [serpentine [dict get $domain_flops tck]]]]
set core [by_x [dict get $domain_flops core]]
set test_x [expr {[tcl::mathop::+ {*}[lmap inst $test {lindex [centre $inst] 0}]] / double([llength $test])}]
set core_box [$block getCoreArea]
set test_chain [expr {min($chains - 1, int($chains * ($test_x - [$core_box xMin]) / [$core_box dx]))}]
set total [llength $flops]

# Core registers are cut in x order so that every chain ends within one flop
# of the others, then each chain's share is put in placement order.
set remaining $core
set chain_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  set head {}
  if {$chain == 0} {
    set head $bus
  }
  if {$chain == $test_chain} {
    set head [concat $test $head]
  }
  set share {}
  set count [llength $head]
  while {$count < $length && [llength $remaining] > 0} {
    # A register whose synchronizer stages follow it would overshoot the
    # share at its end, so the next register without followers goes first.
    set index 0
    if {$count + [llength [with_followers [lrange $remaining 0 0]]] > $length} {
      for {set next 1} {$next < [llength $remaining]} {incr next} {
        if {[llength [with_followers [lrange $remaining $next $next]]] == 1} {
          set index $next
          break
        }
      }
    }
    set inst [lindex $remaining $index]
    set remaining [lreplace $remaining $index $index]
    lappend share $inst
    incr count [llength [with_followers [list $inst]]]
  }
  lappend chain_flops [concat $head [ungated_ends [with_followers [serpentine $share]] \
    [expr {[llength $head] == 0}]]]
}
if {[llength $remaining] > 0} {
  error "scan: [llength $remaining] core flops left over"
}

# STITCHING
# Scan enable reaches every SCE pin from the port buffer's output.
set enable_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable_net [output_net $enable_buffer X]
set buffer_master [master_of $place(port_buffer)]
set lockup_master [master_of $scan(lockup)]
set tie_high_master [master_of [lindex $synth(tie_hi) 0]]
set tie_high_pin [lindex $synth(tie_hi) 1]

proc port_point {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 4000, ([$box yMin] + [$box yMax]) / 2))}]
  return [list $x $y]
}

set definition {}
set lockups {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"

  # Input buffer at the port
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [[$block findBTerm $in_port] getNet]
  set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$buffer findITerm X] connect $net
  place_at $buffer [port_point $in_port]

  set previous ""
  set lines {}
  set position 0
  foreach inst [lindex $chain_flops $chain] {
    set domain $domain_of($inst)
    # A lockup latch, open while the launching clock is low, wherever the
    # chain moves to another clock tree. tck_fall and tck share one tree.
    if {$previous ne "" && [string map {_fall ""} $domain] ne [string map {_fall ""} $domain_of($previous)]} {
      set name "scan_lockup_${chain}_[llength $lockups]"
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set tie [odb::dbInst_create $block $tie_high_master [$block makeNewInstName NULL scan_tie]]
      set tie_net [odb::dbNet_create $block [$block makeNewNetName NULL scan_tie]]
      [$tie findITerm $tie_high_pin] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      place_at $latch [centre $previous]
      place_at $tie [centre $previous]
      lappend lockups $name
      lappend lines "  lockup $name [string map {_fall ""} $domain_of($previous)]"
    }
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $enable_net
    set net [output_net $inst Q]
    incr position
    lappend lines "  $position [$inst getName] $domain"
    set previous $inst
  }

  # Output buffer at the port, in place of the RTL's tie
  set bterm [$block findBTerm $out_port]
  set tied_net [$bterm getNet]
  $bterm disconnect
  set out_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
  $bterm connect $out_net
  if {[llength [$tied_net getBTerms]] == 0} {
    foreach iterm [$tied_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  place_at $buffer [port_point $out_port]

  lappend definition "chain $chain in $in_port out $out_port length $position" {*}$lines
  set chain_length($chain) $position
}

# CHECKS
set lengths [lmap chain [lsort -integer [array names chain_length]] {set chain_length($chain)}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan: chain lengths $lengths differ by more than one flop"
}
foreach chain_list $chain_flops {
  if {[string match $scan(first_stage) [[lindex $chain_list end] getName]]} {
    error "scan: a chain ends on synchronizer stage [[lindex $chain_list end] getName]"
  }
  foreach end [list [lindex $chain_list 0] [lindex $chain_list end]] {
    if {[gated $end]} {
      error "scan: a chain starts or ends on [$end getName], behind a clock gate"
    }
  }
}
puts "SCAN\n  chains $chains, lengths $lengths, lockups [llength $lockups], off the chains [llength $unscanned]"

set channel [open $build/scan_chains.txt w]
puts $channel "# Generated by flow/scan.tcl at the placement stage: one block per chain with its ports,"
puts $channel "# its length in flops and its cells from scan_in to scan_out (position, instance, clock domain)."
puts $channel [join $definition \n]
close $channel
