source flow/open.tcl

# START DATABASE
# Release 1.2's final database. Sign-off's frozen placement does not count
# fill, so the ECO works on the filled block and takes out fill only where
# it places a cell.
set start [setting eco_functional(start) build/regent_sfe/8_final.odb]
set ::clock_tree_built 1
load_stage $start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8
set_dont_use $common(dont_use)

proc is_fill {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
}
set channel [open $build/7_functional_start_cells.txt w]
dict for {name state} $start_cells {
  puts $channel [list $name {*}$state]
}
close $channel

# NETLIST QUERIES
# Names as the netlist gives them, without the database's escapes
proc plain {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [plain $inst]] && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "eco: no register matches $pattern"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A register whose reset value is 1 is mapped to a flop that resets to 0
# between two inverters, so its Q holds the inverted value.
proc inverted {inst} {
  return [regexp {\$_S?DFFE?_[PN][PN]1} [$inst getName]]
}

# LOGIC VALUES
# Every net that the ECO joins is checked for its meaning first: its value
# is computed from the Liberty functions of its cone, with the registers
# set as a case asks and every other register at 0.
set functions [dict create]
set channel [open [lindex $common(lib,slow) 0]]
set cell ""
set pin ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
    set pin ""
  } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
  } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
    dict set functions $cell $pin $function
  }
}
close $channel

proc function_value {function pins} {
  set expression ""
  set previous ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()']} $function] {
    set operand [regexp {^[A-Za-z_01(!]} $token]
    if {$operand && [regexp {^[A-Za-z_0-9)]} $previous]} {
      append expression " && "
    }
    switch -- $token {
      * { append expression " && " }
      + { append expression " || " }
      ^ { append expression " ^ " }
      ' { error "eco: postfix inversion in $function" }
      default {
        if {[regexp {^[A-Za-z_]} $token]} {
          append expression [dict get $pins $token]
        } else {
          append expression $token
        }
      }
    }
    set previous $token
  }
  return [expr "($expression) ? 1 : 0"]
}

proc net_value {net values} {
  global value_memo
  array unset value_memo
  return [value_of $net $values]
}

proc value_of {net values} {
  global functions value_memo
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  if {[info exists value_memo($name)]} {
    return $value_memo($name)
  }
  set inst [driver_of $net]
  if {$inst eq ""} {
    error "eco: net $name has no driving cell"
  }
  set master [[$inst getMaster] getName]
  if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"} {
    return 0
  }
  switch -glob $master {
    sg13g2_tiehi { return [set value_memo($name) 1] }
    sg13g2_tielo { return [set value_memo($name) 0] }
  }
  set output ""
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
      set output $pin
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set pins $pin [value_of [$iterm getNet] $values]
    }
  }
  if {![dict exists $functions $master $output]} {
    error "eco: no Liberty function for $master/$output"
  }
  return [set value_memo($name) [function_value [dict get $functions $master $output] $pins]]
}

# Values of registers, by their Q net, from their logical values
proc case {args} {
  set values [dict create]
  foreach {insts value} $args {
    foreach inst $insts {
      dict set values [[pin_net $inst Q] getName] [expr {$value ^ [inverted $inst]}]
    }
  }
  return $values
}

# Combinational nets behind a net, with their depth, and the registers
# that the cone starts from
proc cone {net depth} {
  set found [dict create [$net getName] [list 0 $net]]
  set frontier [list $net]
  for {set level 1} {$level <= $depth} {incr level} {
    set next {}
    foreach net $frontier {
      set inst [driver_of $net]
      if {$inst eq "" || [$inst findITerm CLK] ne "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && ![dict exists $found [$input getName]]} {
          dict set found [$input getName] [list $level $input]
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc support {net} {
  set registers [dict create]
  set seen [dict create]
  set stack [list $net]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set inst [driver_of $net]
    if {$inst eq ""} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"} {
      dict set registers [$inst getName] $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stack [$iterm getNet]
      }
    }
  }
  return $registers
}

proc expect {what value wanted} {
  if {$value != $wanted} {
    error "eco: $what reads $value, expected $wanted"
  }
}

# SITES
# New cells go on free sites of the existing rows, nearest to a target
# point. Fill counts as free and is removed under the new cell; no other
# cell moves.
set row_lines [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend row_lines $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] \
    [$row getSpacing] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied [dict create]
set fill_at [dict create]

proc occupy {inst} {
  global occupied fill_at row_lines row_height
  set box [$inst getBBox]
  dict for {y rows} $row_lines {
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      set item [list [$box xMin] [$box xMax] $inst]
      if {[is_fill $inst]} {
        dict lappend fill_at $y $item
      } else {
        dict lappend occupied $y $item
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    occupy $inst
  }
}
# Macro halos are kept clear as the placer kept them
set halos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
    lappend halos [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc free_x {y x0 x1 width spacing target} {
  global occupied halos row_height
  foreach halo $halos {
    lassign $halo hx0 hy0 hx1 hy1
    if {$y + $row_height > $hy0 && $y < $hy1 && $x1 > $hx0 && $x0 < $hx1} {
      # Only the part of the row outside the halo is used
      if {$target < $hx0} {
        set x1 [expr {min($x1, $hx0)}]
      } else {
        set x0 [expr {max($x0, $hx1)}]
      }
    }
  }
  set busy {}
  if {[dict exists $occupied $y]} {
    foreach item [dict get $occupied $y] {
      lassign $item a b
      if {$b > $x0 && $a < $x1} {
        lappend busy [list $a $b]
      }
    }
  }
  set busy [lsort -integer -index 0 $busy]
  set best ""
  set start $x0
  foreach span [concat $busy [list [list $x1 $x1]]] {
    lassign $span a b
    set gap_end [expr {min($a, $x1)}]
    if {$gap_end - $start >= $width} {
      set x [expr {max($start, min($target - $width / 2, $gap_end - $width))}]
      set x [expr {$x0 + (($x - $x0 + $spacing - 1) / $spacing) * $spacing}]
      if {$x + $width > $gap_end} {
        set x [expr {$x - $spacing}]
      }
      if {$x >= $start && $x + $width <= $gap_end} {
        if {$best eq "" || abs($x + $width / 2 - $target) < abs($best + $width / 2 - $target)} {
          set best $x
        }
      }
    }
    set start [expr {max($start, $b)}]
  }
  return $best
}

set removed_fill 0
proc place_near {inst point} {
  global row_lines fill_at removed_fill block
  lassign $point tx ty
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach y [lsort -integer [dict keys $row_lines]] {
    set dy [expr {abs($y - $ty)}]
    if {$best ne "" && $dy > [lindex $best 0]} {
      continue
    }
    foreach row [dict get $row_lines $y] {
      lassign $row x0 x1 spacing orient
      set x [free_x $y $x0 $x1 $width $spacing $tx]
      if {$x eq ""} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y $orient]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free site for [$inst getName]"
  }
  lassign $best cost x y orient
  if {[dict exists $fill_at $y]} {
    set kept {}
    foreach item [dict get $fill_at $y] {
      lassign $item a b fill
      if {$b > $x && $a < $x + $width} {
        odb::dbInst_destroy $fill
        incr removed_fill
      } else {
        lappend kept $item
      }
    }
    dict set fill_at $y $kept
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  occupy $inst
}

# NEW CELLS
set added {}
set joined [dict create]
proc add_cell {master name point connections} {
  global block added joined
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    dict set joined [$net getName] $net
  }
  place_near $inst $point
  lappend added $inst
  return $inst
}

# Net names never repeat a cell's name, which a Verilog reader rejects
proc new_net {name} {
  global block joined
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco: cannot create net $name"
  }
  dict set joined $name $net
  return $net
}

# Moves a register input, or every load but the new cell's, to another net
proc move_pin {inst pin net} {
  global joined
  set iterm [$inst findITerm $pin]
  dict set joined [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set joined [$net getName] $net
}

global_route -start_incremental

# STOP TEST
# The limit register is found from cap_q and threshold_q, the stop test
# from the stop and converged registers. The net that the threshold
# comparison drives into both is the nearest net common to their D cones
# that reads largest_q and threshold_q.
set cap [registers {u_update\.cap_q\[\d+\]}]
set threshold [registers {u_update\.threshold_q\[\d+\]}]
set largest [registers {u_update\.largest_q\[\d+\]}]
set stop_register [registers {^u_engine\.stop\$}]
set converged_register [registers {^u_engine\.converged\$}]
set test_register [registers {u_update\.test_q\$}]
set pixel_register [registers {^u_engine\.pixel_start\$}]
expect "largest_q registers" [llength $largest] 16
foreach inst [concat $largest $stop_register $converged_register $test_register $pixel_register] {
  expect "inverted storage of [$inst getName]" [inverted $inst] 0
}

set stop_cone [cone [pin_net $stop_register D] 3]
set converged_cone [cone [pin_net $converged_register D] 3]
set comparison ""
dict for {name item} $stop_cone {
  if {![dict exists $converged_cone $name]} {
    continue
  }
  lassign $item depth net
  set depth [expr {$depth + [lindex [dict get $converged_cone $name] 0]}]
  set registers [dict values [support $net]]
  if {[llength [lsearch -all -inline -exact $registers [lindex $largest 0]]] == 0 ||
      [llength [lsearch -all -inline -exact $registers [lindex $threshold 0]]] == 0} {
    continue
  }
  if {$comparison eq "" || $depth < [lindex $comparison 0]} {
    set comparison [list $depth $net]
  }
}
if {$comparison eq ""} {
  error "eco: no net of the threshold comparison feeds both stop and converged"
}
set comparison [lindex $comparison 1]

# The comparison net is low when a test is due (test_q and no pixel_start)
# and largest_q < threshold_q, so the new term is ANDed in active low.
set due [list $test_register 1 $pixel_register 0]
expect "comparison, below" [net_value $comparison [case {*}$due $threshold 1 $largest 0]] 0
expect "comparison, not below" [net_value $comparison [case {*}$due $threshold 0 [lindex $largest 0] 1]] 1
expect "comparison, no test" [net_value $comparison [case $test_register 0 $threshold 1]] 1
expect "comparison, pixel start" [net_value $comparison [case $test_register 1 $pixel_register 1 $threshold 1]] 1

# The net that is low exactly when a test is due
set not_due ""
dict for {name item} [cone $comparison 4] {
  set net [lindex $item 1]
  set registers [lsort [dict keys [support $net]]]
  if {$registers ne [lsort [list [[lindex $test_register 0] getName] [[lindex $pixel_register 0] getName]]]} {
    continue
  }
  set truth {}
  foreach {test pixel} {0 0 0 1 1 0 1 1} {
    lappend truth [net_value $net [case $test_register $test $pixel_register $pixel]]
  }
  if {$truth eq {1 1 0 1}} {
    set not_due $net
    break
  }
}
if {$not_due eq ""} {
  error "eco: no net in the comparison's cone is low exactly when a test is due"
}

# LIMIT REGISTER CLOCK
# Every leaf of cap_q and threshold_q hangs on the net of u_limit_gate's
# driver, and the new register gets a leaf of its own there.
set limit [concat $cap $threshold]
set gate_net ""
foreach inst $limit {
  set leaf [driver_of [pin_net $inst CLK]]
  set parent [pin_net $leaf A]
  if {$gate_net ne "" && $parent ne $gate_net} {
    error "eco: the limit register's leaves hang on [$gate_net getName] and [$parent getName]"
  }
  set gate_net $parent
}
set gate_driver [driver_of $gate_net]
set gate [driver_of [pin_net $gate_driver A]]
if {![string match $cts(gate_pattern) [[$gate getMaster] getName]] || ![string match *u_limit_gate* [$gate getName]]} {
  error "eco: [$gate_net getName] is not driven from u_limit_gate ([$gate getName])"
}

# PARAMETER BIT 8
# The nets at the D pins of the registers that take param_wr_data[8]
set parameter_registers [registers {u_update\.(g_step\[\d+\]\.pair_q\[8\]|step_shift_q\[0\])\$}]
set parameter_nets [dict create]
foreach inst $parameter_registers {
  set net [pin_net $inst D]
  dict set parameter_nets [$net getName] $net
}
set sources {}
foreach net [dict values $parameter_nets] {
  while {[set driver [driver_of $net]] ne "" && [regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
    set net [pin_net $driver A]
  }
  lappend sources [$net getName]
}
if {[llength [lsort -unique $sources]] != 1} {
  error "eco: the registers of param_wr_data[8] read [lsort -unique $sources]"
}

# Of several nets that carry the same signal, the nearest with room for one
# more load
proc nearest_with_room {nets point} {
  global fanout_limit
  set best ""
  foreach net $nets {
    if {[load_count $net] >= $fanout_limit} {
      continue
    }
    set insts [lmap iterm [$net getITerms] {$iterm getInst}]
    set gap [distance [centroid $insts] $point]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  if {$best eq ""} {
    error "eco: [join [lmap net $nets {$net getName}] {, }] have no room under the fanout limit of $fanout_limit"
  }
  return [lindex $best 1]
}

# ZERO TEST AND STOP TERM
set largest_nets [lmap inst $largest {pin_net $inst Q}]
set zero_parts {}
for {set part 0} {$part < 4} {incr part} {
  set group [lrange $largest [expr {4 * $part}] [expr {4 * $part + 3}]]
  set net [new_net eco1_largest_zero_${part}_net]
  set connections [list Y $net]
  foreach pin {A B C D} inst $group {
    lappend connections $pin [pin_net $inst Q]
  }
  lappend zero_parts [add_cell sg13g2_nor4_1 eco1_largest_zero_$part [centroid $group] $connections]
}
set zero [new_net eco1_largest_zero_net]
add_cell sg13g2_and4_1 eco1_largest_zero [centroid $zero_parts] \
  [list A [pin_net [lindex $zero_parts 0] Y] B [pin_net [lindex $zero_parts 1] Y] \
     C [pin_net [lindex $zero_parts 2] Y] D [pin_net [lindex $zero_parts 3] Y] X $zero]

# The new register's name follows the limit register's
regexp {^(.*)cap_q\[\d+\](\$.*)$} [plain [lindex $cap 0]] -> prefix suffix
set fixed_name ${prefix}fixed_stop_q$suffix
set fixed_q [new_net ${prefix}fixed_stop_q]
set comparison_loads [lmap iterm [$comparison getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
set fixed_term [new_net eco1_fixed_stop_term_net]
set term_cell [add_cell sg13g2_nand3b_1 eco1_fixed_stop_term \
  [centroid [list [driver_of $comparison] [driver_of $not_due] [driver_of $zero]]] \
  [list A_N $not_due B $zero C $fixed_q Y $fixed_term]]
set below [new_net eco1_below_net]
set below_cell [add_cell sg13g2_and2_1 eco1_below \
  [centroid [concat [driver_of $comparison] [lmap iterm $comparison_loads {$iterm getInst}]]] \
  [list A $comparison B $fixed_term X $below]]
foreach iterm $comparison_loads {
  move_pin [$iterm getInst] [[$iterm getMTerm] getName] $below
}

# FIXED-POINT STOP REGISTER
set fixed_point [centroid [list $term_cell [driver_of [lindex [dict values $parameter_nets] 0]]]]
set data_net [nearest_with_room [dict values $parameter_nets] $fixed_point]
set reset_net [nearest_with_room [lsort -unique [lmap inst $limit {pin_net $inst RESET_B}]] $fixed_point]
set fixed [add_cell $floorplan(scan_flop) $fixed_name $fixed_point \
  [list D $data_net RESET_B $reset_net Q $fixed_q]]
set leaf_net [new_net eco1_fixed_stop_clock_net]
set leaf [add_cell $cts(leaf_buffer) eco1_fixed_stop_clock [centre $fixed] [list A $gate_net X $leaf_net]]
[$fixed findITerm CLK] connect $leaf_net

# IDCODE CAPTURE
# Version bits 28 and 29 change in CAPTURE_DR under IDCODE: bit 28 is
# cleared and bit 29 set there. The capture state is the one-hot state
# register in which bit 28 captures 1 under IDCODE.
set idcode_instruction [setting eco_functional(idcode_instruction) 0010]
set bit28 [registers {u_tap\.dr_q\[28\]\$}]
set bit29 [registers {u_tap\.dr_q\[29\]\$}]
set states [registers {u_tap\.state_q\[\d+\]\$}]
set instruction {}
foreach inst [registers {u_tap\.ir_q\[\d+\]\$}] {
  regexp {ir_q\[(\d+)\]} [plain $inst] -> bit
  lappend instruction $bit $inst
}
set instruction [lsort -integer -index 0 -stride 2 $instruction]
expect "instruction register bits" [expr {[llength $instruction] / 2}] [string length $idcode_instruction]

proc instruction_case {code} {
  global instruction
  set items {}
  foreach {bit inst} $instruction {
    lappend items $inst [string index $code end-$bit]
  }
  return $items
}

set capture ""
foreach state $states {
  set others [lsearch -all -inline -exact -not $states $state]
  set values [case $state 1 $others 0 {*}[instruction_case $idcode_instruction]]
  if {[net_value [pin_net $bit28 D] $values] == 1} {
    if {$capture ne ""} {
      error "eco: bit 28 captures 1 in two states, [$capture getName] and [$state getName]"
    }
    set capture $state
    expect "release 1.2's IDCODE bit 29" [net_value [pin_net $bit29 D] $values] 0
  }
}
if {$capture eq ""} {
  error "eco: no state captures IDCODE bit 28"
}

# Each input of the NOR is low when its register holds the instruction's bit
set tap_point [centroid [concat $bit28 $bit29]]
set decode_inputs {}
foreach {bit inst} $instruction {
  set level [expr {[string index $idcode_instruction end-$bit] ^ [inverted $inst]}]
  set net [pin_net $inst Q]
  if {$level == 1} {
    set inverted_net [new_net eco1_idcode_ir_${bit}_net]
    add_cell sg13g2_inv_1 eco1_idcode_ir_$bit [centre $inst] [list A $net Y $inverted_net]
    set net $inverted_net
  }
  lappend decode_inputs $net
}
set decode [new_net eco1_idcode_decode_net]
set decode_cell [add_cell sg13g2_nor4_1 eco1_idcode_decode [centroid [lmap {bit inst} $instruction {set inst}]] \
  [list A [lindex $decode_inputs 0] B [lindex $decode_inputs 1] C [lindex $decode_inputs 2] \
     D [lindex $decode_inputs 3] Y $decode]]
expect "capture state storage" [inverted $capture] 0
set capture_idcode [new_net eco1_idcode_capture_net]
set capture_cell [add_cell sg13g2_and2_1 eco1_idcode_capture [centroid [list $decode_cell $capture]] \
  [list A $decode B [pin_net $capture Q] X $capture_idcode]]
set old28 [pin_net $bit28 D]
set new28 [new_net eco1_idcode_bit28_net]
add_cell sg13g2_nor2b_1 eco1_idcode_bit28 [centre $bit28] [list A $capture_idcode B_N $old28 Y $new28]
move_pin $bit28 D $new28
set old29 [pin_net $bit29 D]
set new29 [new_net eco1_idcode_bit29_net]
add_cell sg13g2_or2_1 eco1_idcode_bit29 [centre $bit29] [list A $old29 B $capture_idcode X $new29]
move_pin $bit29 D $new29

# CHECKS OF THE NEW LOGIC
set values [case {*}$due $threshold 0 $largest 0 $fixed 1]
expect "stop term, fixed point" [net_value $below $values] 0
expect "stop term, enable 0" [net_value $below [case {*}$due $threshold 0 $largest 0 $fixed 0]] 1
expect "stop term, change 1" [net_value $below [case {*}$due $threshold 0 $largest 0 [lindex $largest 0] 1 $fixed 1]] 1
expect "stop term, no test" [net_value $below [case $test_register 0 $threshold 0 $largest 0 $fixed 1]] 1
expect "stop term, threshold" [net_value $below [case {*}$due $threshold 1 $largest 0 $fixed 0]] 0
set others [lsearch -all -inline -exact -not $states $capture]
set values [case $capture 1 $others 0 {*}[instruction_case $idcode_instruction]]
expect "IDCODE bit 28" [net_value [pin_net $bit28 D] $values] 0
expect "IDCODE bit 29" [net_value [pin_net $bit29 D] $values] 1
set values [case $capture 1 $others 0 {*}[instruction_case [string map {0 1 1 0} $idcode_instruction]]]
expect "bit 28 under another instruction" [net_value [pin_net $bit28 D] $values] 0
expect "bit 29 under another instruction" [net_value [pin_net $bit29 D] $values] 0

# SCAN CHAIN
# Traced from each scan_in port through buffers and delay cells. The new
# register goes in front of the nearest core register whose predecessor is
# a core register too, on a chain of the shortest length, so that no
# lockup latch is needed and the lengths stay within one register.
proc clock_domain {inst} {
  global scan domain_of
  set start [pin_net $inst CLK]
  if {[info exists domain_of($start)]} {
    return $domain_of($start)
  }
  set net $start
  set edge rise
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "tck"} {
        return [set domain_of($start) [expr {$edge eq "rise" ? "tck" : "tck_fall"}]]
      }
      error "eco: [$inst getName] is clocked from port [$bterm getName]"
    }
    set driver [driver_of $net]
    set master [[$driver getMaster] getName]
    if {[dict exists $scan(clock_muxes) [$driver getName]]} {
      return [set domain_of($start) [dict get $scan(clock_muxes) [$driver getName]]]
    } elseif {[string match sg13g2_inv* $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      set net [pin_net $driver A]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [pin_net $driver A]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set net [pin_net $driver CLK]
    } else {
      error "eco: clock of [$inst getName] passes [$driver getName] ($master)"
    }
  }
}

proc chain_next {net} {
  global scan
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend found [list port [$bterm getName] ""]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [$master findMTerm SCE] ne "NULL"} {
        lappend found [list register $inst $net]
      } elseif {$pin eq "D" && [$master getName] eq $scan(lockup)} {
        lappend found [list lockup $inst $net]
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        lappend nets [pin_net $inst X]
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco: a scan chain reaches {$found} from [$net getName]"
  }
  return [lindex $found 0]
}

proc trace_chains {} {
  global block
  set chains {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set cells {}
    while {1} {
      lassign [chain_next $net] kind item
      if {$kind eq "port"} {
        if {$item ne "scan_out\[$chain\]"} {
          error "eco: chain $chain ends at $item"
        }
        break
      }
      lappend cells [list $kind $item]
      set net [pin_net $item Q]
    }
    lappend chains $cells
  }
  return $chains
}

proc chain_length {cells} {
  return [llength [lsearch -all -index 0 -exact $cells register]]
}

set chains [trace_chains]
set lengths [lmap cells $chains {chain_length $cells}]
set shortest [tcl::mathfunc::min {*}$lengths]
set fixed_domain [clock_domain $fixed]
set best ""
foreach cells $chains length $lengths {
  if {$length != $shortest} {
    continue
  }
  for {set index 1} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells $index] kind inst
    lassign [lindex $cells [expr {$index - 1}]] previous_kind previous
    if {$kind ne "register" || $previous_kind ne "register" || [string match $scan(first_stage) [$previous getName]] ||
        [clock_domain $inst] ne $fixed_domain || [clock_domain $previous] ne $fixed_domain} {
      continue
    }
    set gap [distance [centre $inst] [centre $fixed]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
}
if {$best eq ""} {
  error "eco: no place on a chain for [$fixed getName]"
}
set successor [lindex $best 1]
[$fixed findITerm SCD] connect [pin_net $successor SCD]
move_pin $successor SCD $fixed_q
set enable_nets [dict create]
foreach inst [concat $limit $successor] {
  set net [pin_net $inst SCE]
  dict set enable_nets [$net getName] $net
}
set enable_net [nearest_with_room [dict values $enable_nets] [centre $fixed]]
[$fixed findITerm SCE] connect $enable_net
set chain_net [pin_net $fixed SCD]
dict set joined [$chain_net getName] $chain_net
dict set joined [$enable_net getName] $enable_net
dict set joined [$data_net getName] $data_net
dict set joined [$reset_net getName] $reset_net

# FANOUT
# Every net that the ECO joined stays within the fanout limit, clock nets
# included.
set loads {}
dict for {name net} $joined {
  set count [load_count $net]
  lappend loads "$name $count"
  if {$count > $fanout_limit} {
    error "eco: net $name has $count loads, over the limit of $fanout_limit"
  }
}

# ROUTING
# Only the nets whose pins changed are routed again.
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set rerouted [dict keys $joined]
foreach net [dict values $joined] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/7_functional_drc.rpt -verbose 1

# ANTENNAS
# Repair as in the ECO rounds, with release 1.2's cells locked around the
# legalization of the diodes. The diodes need open sites, so fill goes
# first.
for {set pass 1} {$pass <= $eco(antenna_rounds)} {incr pass} {
  set violations [check_antennas -report_file $build/reports/7_functional_antenna.rpt]
  puts "eco: antenna pass $pass, $violations violations"
  if {$violations == 0} {
    break
  }
  remove_fillers
  global_route -start_incremental
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_antennas -iterations 1 -ratio_margin $global_route(antenna_margin)
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend rerouted [[$iterm getNet] getName]
          set wire [[$iterm getNet] getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
          }
        }
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/reports/7_functional_drc.rpt -verbose 1
}

# START CELLS
set moved {}
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $state 1 3]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "eco: [llength $moved] cells of release 1.2 moved or removed: [lrange $moved 0 9]"
}

# CHAIN DEFINITION
# Written again from this database in the placement stage's format
set chains [trace_chains]
set lines {}
set chain_lengths {}
foreach cells $chains {
  set chain [llength $chain_lengths]
  set length [chain_length $cells]
  lappend chain_lengths $length
  lappend lines "chain $chain in scan_in\[$chain\] out scan_out\[$chain\] length $length"
  set position 0
  set previous ""
  foreach item $cells {
    lassign $item kind inst
    if {$kind eq "lockup"} {
      lappend lines "  lockup [$inst getName] [string map {_fall ""} [clock_domain $previous]]"
    } else {
      incr position
      lappend lines "  $position [$inst getName] [clock_domain $inst]"
      set previous $inst
    }
  }
}
if {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] > 1} {
  error "eco: chain lengths $chain_lengths differ by more than one register"
}
set channel [open $build/scan_chains.txt w]
puts $channel "# Generated by flow/eco_functional.tcl from the ECO's routed database: one block per chain with its ports,"
puts $channel "# its length in flops and its cells from scan_in to scan_out (position, instance, clock domain)."
puts $channel [join $lines \n]
close $channel

# REPORT
set rerouted [lsort -unique $rerouted]
set channel [open $build/reports/7_functional.txt w]
puts $channel "start $start"
puts $channel "cells added [llength $added]"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $channel [format "  %-48s %-16s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
puts $channel "cells moved [llength $moved]"
puts $channel "fill cells removed $removed_fill"
puts $channel "nets routed again [llength $rerouted]"
foreach name $rerouted {
  puts $channel "  $name"
}
puts $channel "loads of the nets joined"
foreach line [lsort $loads] {
  puts $channel "  $line"
}
puts $channel "comparison net [$comparison getName], test due (low) [$not_due getName], capture state [$capture getName]"
puts $channel "new register on chain [lsearch -exact $chain_lengths [tcl::mathfunc::max {*}$chain_lengths]] before [$successor getName], chain lengths $chain_lengths"
close $channel
puts [exec cat $build/reports/7_functional.txt]

write_stage $build/7_functional.odb

# The repair rounds legalize their cells on open rows, as in release 1.2's
# ECO stage, and the final stage fills again.
remove_fillers
write_stage $build/7_functional_open.odb
