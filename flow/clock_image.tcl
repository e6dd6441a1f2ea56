# Picture of the clock network: a straight line from each clock net's
# driver to each of its loads, coloured by tree, over the die, core and
# macro outlines. The core clock's two side trees (flow/clock_sides.tcl)
# take a colour each, and its trunk from the port to the taps another.
# Reads IMAGE_DB, writes IMAGE_PNG; IMAGE_WIDTH sets the die's width in
# pixels.
source flow/setup.tcl

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

# Cells that pass the clock on; registers, latches and macros end a branch
set pass_cells {lgcp|mux2|buf_|inv_}

# SCALE
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y1 [$die yMax]
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]
set legend_x [expr {$width + 20}]
set total_width [expr {$width + 300}]
set total_height [expr {max($height, 260)}]

proc pixel_point {x y} {
  global die_x0 die_y1 scale
  return "[expr {int(($x - $die_x0) * $scale)}],[expr {int(($die_y1 - $y) * $scale)}]"
}
proc pixel_box {box} {
  return "[pixel_point [$box xMin] [$box yMax]] [pixel_point [$box xMax] [$box yMin]]"
}
proc inst_point {inst} {
  set box [$inst getBBox]
  return [pixel_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TREES
# Each tree is walked from its start nets through the cells that pass the
# clock. A net belongs to the first tree that reaches it, so the side trees
# go first and the core trunk stops at their taps.
set trees {}
foreach side {above below} {
  set taps {}
  foreach inst [$block getInsts] {
    if {[string match "clkbuf_side_${side}_*" [$inst getName]]} {
      lappend taps $inst
    }
  }
  set nets {}
  foreach tap $taps {
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  lappend trees "core_$side" $nets
}
foreach port [lindex $cts(clock_ports)] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "clock image: no port $port"
  }
  lappend trees $port [list [$bterm getNet]]
}
set colours {
  core_above {#ff4040 "core_clk, tree above the Gram rows"}
  core_below {#40a0ff "core_clk, tree below the Gram rows"}
  core_clk {#ffffff "core_clk, port to the taps"}
  bus_clk {#40ff40 "bus_clk"}
  tck {#ffc000 "tck"}
}

array set owner {}
array set lines {}
array set net_count {}
array set sink_count {}
foreach {tree starts} $trees {
  set lines($tree) {}
  set net_count($tree) 0
  set sink_count($tree) 0
  set queue $starts
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set name [$net getName]
    if {[info exists owner($name)]} {
      continue
    }
    set owner($name) $tree
    incr net_count($tree)
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set driver [pixel_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver [inst_point $inst]
        continue
      }
      lappend loads [inst_point $inst]
      set master [$inst getMaster]
      if {![$master isBlock] && [regexp $pass_cells [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        incr sink_count($tree)
      }
    }
    if {$driver eq ""} {
      error "clock image: net $name has no driver"
    }
    foreach load $loads {
      lappend lines($tree) "line $driver $load"
    }
  }
}

# DRAWING
set mvg $::env(IMAGE_PNG).mvg
set channel [open $mvg w]
puts $channel "viewbox 0 0 $total_width $total_height"
puts $channel "font 'DejaVu-Sans'"
puts $channel "fill none\nstroke '#808080'\nstroke-width 1"
puts $channel "rectangle [pixel_box $die]"
puts $channel "rectangle [pixel_box [$block getCoreArea]]"
puts $channel "stroke '#8080ff'\nstroke-width 2"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $channel "rectangle [pixel_box [$inst getBBox]]"
  }
}
puts $channel "stroke-width 1"
foreach tree {core_above core_below bus_clk tck core_clk} {
  puts $channel "stroke '[lindex [dict get $colours $tree] 0]'"
  puts $channel [join $lines($tree) \n]
}
set run [file tail [file dirname $::env(IMAGE_DB)]]
set stage [file rootname [file tail $::env(IMAGE_DB)]]
puts $channel "stroke none\ntext-anchor start\nfill '#ffffff'\nfont-size 16"
puts $channel "text $legend_x,24 '$run $stage'"
puts $channel "font-size 13\ntext $legend_x,44 'clock nets, driver to load'"
set y 64
foreach tree {core_above core_below core_clk bus_clk tck} {
  lassign [dict get $colours $tree] colour name
  puts $channel "fill '$colour'\nrectangle $legend_x,[expr {$y + 5}] [expr {$legend_x + 16}],[expr {$y + 8}]"
  puts $channel "fill '#ffffff'\ntext [expr {$legend_x + 24}],[expr {$y + 12}] '$name'"
  puts $channel "text [expr {$legend_x + 24}],[expr {$y + 28}] '$net_count($tree) nets, $sink_count($tree) sinks'"
  incr y 40
}
puts $channel "fill none\nstroke '#8080ff'\nstroke-width 2"
puts $channel "rectangle $legend_x,[expr {$y + 4}] [expr {$legend_x + 16}],[expr {$y + 18}]"
puts $channel "stroke none\nfill '#ffffff'\ntext [expr {$legend_x + 24}],[expr {$y + 16}] 'macro'"
close $channel
foreach tree {core_above core_below core_clk bus_clk tck} {
  puts "clock image: $tree $net_count($tree) nets, $sink_count($tree) sinks"
}

exec convert -background black mvg:$mvg $::env(IMAGE_PNG)
file delete $mvg
