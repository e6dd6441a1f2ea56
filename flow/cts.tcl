source flow/open.tcl

load_stage $build/4_place.odb
set_dont_use $common(dont_use)
estimate_parasitics -placement
set block [ord::get_db_block]

# CLOCK TREES
# One tree per clock net behind the muxes and gates. Liberty's fanout limit
# of 8 holds on clock nets too, so leaves take at most eight sinks. Each
# macro's A_CLK and A_BIST_CLK stand 2 um apart on one net and are clustered
# as a pair, so both hang on one leaf.
# With cts(sides), the core clock's sinks go onto one net above the Gram
# rows and one below (flow/clock_sides.tcl), and the tree builder then
# builds only the nets that it is given, every net of the clock network.
# With cts(lean), the gated nets get leaves of their own
# (flow/clock_gated.tcl) and are not given to the tree builder, which
# builds the rest with the leaf and tree buffers of cts(leaf_buffer) and
# cts(tree_buffer). A net that its driver reaches alone is not given to it
# either: the two-register net behind the tdo inverter got two
# sg13g2_buf_16 from it in run r12.
set net_list {}
set gated {}
set compact {}
set buffer_options [list -buf_list $cts(buffers)]
if {$cts(lean)} {
  source flow/clock_gated.tcl
  set gated [clock_gated_leaves $cts(gate_pattern) $cts(leaf_buffer) $cts(gate_driver) \
    $cts(cluster_size) $cts(gate_direct) [expr {$cts(gated_sides) ? $cts(side_macros) : ""}]]
  set compact [list $cts(cluster_size) $cts(cluster_diameter)]
  set buffer_options [list -buf_list [list $cts(leaf_buffer) $cts(tree_buffer)] \
    -sink_clustering_buffer $cts(leaf_buffer) -tree_buf $cts(tree_buffer)]
}
if {$cts(sides)} {
  source flow/clock_sides.tcl
  clock_sides $cts(core_mux) $cts(root_buffer) $cts(side_macros) $floorplan(macro_halo)
}
if {($cts(sides) && $cts(side_net_list)) || $cts(lean)} {
  source flow/clock_sides.tcl
  set clock_nets [clock_network_nets $cts(clock_ports) $gated $compact]
  puts "clock nets: [llength $clock_nets] given to the tree builder"
  set net_list [list -clk_nets [join $clock_nets " "]]
}
clock_tree_synthesis {*}$net_list {*}$buffer_options -root_buf $cts(root_buffer) \
  -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter) \
  -macro_clustering_size $cts(macro_cluster_size) \
  -macro_clustering_max_diameter $cts(macro_cluster_diameter) \
  -distance_between_buffers $cts(buffer_distance) \
  -apply_ndr none -repair_clock_nets

# FANOUT
# The tree builder can leave an upper buffer driving more sinks than the
# kit's fanout limit (16 on the tck tree). Its sinks are split by position
# into groups of at most eight, each behind a buffer of its own.
set splits 0
set clock_buffer [[ord::get_db] findMaster [expr {$cts(lean) ? $cts(leaf_buffer) : $cts(split_buffer)}]]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
  }
  if {[llength $loads] <= $cts(cluster_size)} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $cts(cluster_size)} {
    set group [lrange $loads $first [expr {$first + $cts(cluster_size) - 1}]]
    set name [$block makeNewInstName NULL clkbuf_split]
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    set branch [odb::dbNet_create $block [$block makeNewNetName NULL clknet_split]]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set sum_x 0
    set sum_y 0
    foreach load $group {
      set iterm [lindex $load 1]
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr splits
  }
}
puts "clock nets: $splits buffers added for the fanout limit"

# FAR REGISTERS
# The tree builder hangs some registers directly on upper nets, several
# hundred um from the net's driver: in run r07 three such clock pins reached
# 284 ps of slew at the typical corner, against sign-off's 150 ps. Registers
# farther than cts(sink_distance) from their net's driver are moved, in
# groups of up to eight by position, behind a buffer of their own.
set far_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]
    if {$distance > $cts(sink_distance)} {
      lappend far [list $x $y $iterm]
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  # Groups of up to eight, each within cts(cluster_diameter) in x and y of
  # its first register in x order
  set far [lsort -integer -index 0 $far]
  set groups {}
  set group {}
  foreach load $far {
    if {[llength $group] > 0} {
      lassign [lindex $group 0] first_x first_y
      if {[llength $group] == $cts(cluster_size)
          || ([lindex $load 0] - $first_x) / 1000.0 > $cts(cluster_diameter)
          || abs([lindex $load 1] - $first_y) / 1000.0 > $cts(cluster_diameter)} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $load
  }
  lappend groups $group
  foreach group $groups {
    set buffer [odb::dbInst_create $block $clock_buffer [$block makeNewInstName NULL clkbuf_far]]
    set branch [odb::dbNet_create $block [$block makeNewNetName NULL clknet_far]]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr far_buffers
  }
}
puts "clock nets: $far_buffers buffers added for registers far from their driver"
detailed_placement
global_connect

# A macro whose two clock pins landed on different leaves fails the stage.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock [[$inst findITerm A_CLK] getNet]
  set bist_clock [[$inst findITerm A_BIST_CLK] getNet]
  if {$clock ne $bist_clock} {
    error "cts: [$inst getName] has A_CLK on [$clock getName] and A_BIST_CLK on [$bist_clock getName]"
  }
}

# PORT BUDGETS AND PROPAGATED CLOCKS
# The SDC is read once more with the tree built: clocks become propagated
# and the port delays take the mean arrival at their registers.
set ::clock_tree_built 1
foreach sdc [flow_sdc] {
  read_sdc $sdc
}
estimate_parasitics -placement

# MACRO CLOCKS
source flow/macro_clock.tcl
set lines [macro_clock_balance $cts(macro_early) $cts(macro_tolerance) $cts(macro_passes) $cts(cluster_size)]
set channel [open $build/reports/5_cts_macro_clock.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# CLOCK STUBS
# Once the far registers and the macros have moved to buffers of their own,
# some tree buffers drive only the tree builder's dummy loads (22 in run
# r08). They and their dummy loads go, from the leaves up.
set stubs 0
while 1 {
  set doomed {}
  foreach inst [$block getInsts] {
    if {[string match clkload* [$inst getName]]
        || [[$inst getMaster] getName] ni [concat $cts(buffers) $cts(root_buffer)]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getBTerms]] > 0} {
      continue
    }
    set dummies {}
    set live 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        if {[string match clkload* [[$iterm getInst] getName]]} {
          lappend dummies [$iterm getInst]
        } else {
          set live 1
        }
      }
    }
    if {!$live} {
      lappend doomed [list $inst $output $dummies]
    }
  }
  if {[llength $doomed] == 0} {
    break
  }
  foreach stub $doomed {
    lassign $stub inst output dummies
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr stubs
  }
}
puts "clock stubs removed: $stubs"
global_connect
estimate_parasitics -placement

# CLOCK EDGES
source flow/clock_slew.tcl
repair_clock_slew [sdc_clock_transition [glob flow/constraints/*.sdc]] $cts(clock_slew_margin) \
  [concat $cts(buffers) $cts(root_buffer) $cts(split_buffer)] $cts(clock_slew_buffer) $cts(clock_slew_passes) \
  $cts(clock_slew_radius) $cts(clock_slew_sizes)
report_stage 5_cts_before_repair

# TIMING REPAIR
# All corners at once: setup binds at slow, and the macro inputs need about
# 0.6 ns of hold at slow, which delay cells supply.
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns 100
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)

# LEGALIZATION
detailed_placement
mirror_cells
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
write_stage $build/5_cts.odb
report_stage 5_cts
report_clock_skew -setup -corner slow > $build/reports/5_cts_skew.txt

# HOLD AT SLOW AND DELAY CELLS
set lines {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set worst [find_timing_paths -path_group $clock -path_delay min -corner slow]
  if {[llength $worst] > 0} {
    lappend lines [format "%-10s hold slow wns %8.3f ns" $clock [get_property [lindex $worst 0] slack]]
  }
}
set delay_cells 0
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    incr delay_cells
  } elseif {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
lappend lines "delay cells $delay_cells, other hold buffers $hold_buffers"
set channel [open $build/reports/5_cts_hold.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
