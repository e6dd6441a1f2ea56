source flow/units.tcl

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
lassign [assign_units inst_unit] named joined left
puts "cells by name $named, by connection $joined, unconnected $left"

# SCALE
# The die fills the width given, and the legend stands to its right.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y1 [$die yMax]
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]
set legend_x [expr {$width + 20}]
set total_width [expr {$width + 250}]
set total_height [expr {max($height, 60 + 22 * ([llength $units] / 3 + 3))}]

proc pixel_box {box} {
  global die_x0 die_y1 scale
  set x0 [expr {int(floor(([$box xMin] - $die_x0) * $scale))}]
  set x1 [expr {max($x0, int(floor(([$box xMax] - $die_x0) * $scale)) - 1)}]
  set y0 [expr {int(floor(($die_y1 - [$box yMax]) * $scale))}]
  set y1 [expr {max($y0, int(floor(($die_y1 - [$box yMin]) * $scale)) - 1)}]
  return "$x0,$y0 $x1,$y1"
}

# CELLS
# Drawn without antialiasing, so every pixel keeps a unit colour.
foreach {key name colour} $units {
  set boxes($key) {}
  set count($key) 0
  set colours($key) $colour
}
foreach inst [array names inst_unit] {
  set key $inst_unit($inst)
  lappend boxes($key) "rectangle [pixel_box [$inst getBBox]]"
  incr count($key)
}
set cells_mvg $::env(IMAGE_PNG).cells.mvg
set channel [open $cells_mvg w]
puts $channel "viewbox 0 0 $total_width $total_height"
puts $channel "stroke none"
foreach {key name colour} $units {
  if {$key eq "clock" || $key eq "other"} {
    continue
  }
  puts $channel "fill '$colour'"
  puts $channel [join $boxes($key) \n]
}
# Clock and other cells go last, so that buffers in a unit's area stay visible
foreach key {other clock} {
  puts $channel "fill '$colours($key)'"
  puts $channel [join $boxes($key) \n]
}
close $channel

# OUTLINES, MACROS, PINS AND LEGEND
set notes_mvg $::env(IMAGE_PNG).notes.mvg
set channel [open $notes_mvg w]
puts $channel "viewbox 0 0 $total_width $total_height"
puts $channel "font 'DejaVu-Sans'"
puts $channel "fill none\nstroke '#808080'\nstroke-width 1"
puts $channel "rectangle [pixel_box $die]"
puts $channel "rectangle [pixel_box [$block getCoreArea]]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $channel "fill none\nstroke '#8080ff'\nstroke-width 2"
  puts $channel "rectangle [pixel_box $box]"
  regsub {^u_(\w+)\.u_macro$} [$inst getName] {\1} label
  set centre_x [expr {int((([$box xMin] + [$box xMax]) / 2.0 - $die_x0) * $scale)}]
  set centre_y [expr {int(($die_y1 - ([$box yMin] + [$box yMax]) / 2.0) * $scale)}]
  puts $channel "stroke none\nfill '#ffffff'\nfont-size 14\ntext-anchor middle"
  puts $channel "text $centre_x,[expr {$centre_y + 5}] '[string toupper $label]'"
}
puts $channel "stroke none\nfill '#ffff00'"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [split [pixel_box $box] ", "] x0 y0 x1 y1
      puts $channel "rectangle [expr {$x0 - 1}],[expr {$y0 - 1}] [expr {$x1 + 1}],[expr {$y1 + 1}]"
    }
  }
}

set run [file tail [file dirname $::env(IMAGE_DB)]]
set stage [file rootname [file tail $::env(IMAGE_DB)]]
puts $channel "text-anchor start\nfill '#ffffff'\nfont-size 16"
puts $channel "text $legend_x,24 '$run $stage'"
puts $channel "font-size 13\ntext $legend_x,44 'standard cells by unit'"
set y 64
foreach {key name colour} $units {
  puts $channel "fill '$colour'\nrectangle $legend_x,$y [expr {$legend_x + 16}],[expr {$y + 14}]"
  puts $channel "fill '#ffffff'\ntext [expr {$legend_x + 24}],[expr {$y + 12}] '$name'"
  puts $channel "text-anchor end\ntext [expr {$total_width - 10}],[expr {$y + 12}] '$count($key)'"
  puts $channel "text-anchor start"
  incr y 22
}
puts $channel "fill none\nstroke '#8080ff'\nstroke-width 2"
puts $channel "rectangle $legend_x,[expr {$y + 4}] [expr {$legend_x + 16}],[expr {$y + 18}]"
puts $channel "stroke none\nfill '#ffffff'\ntext [expr {$legend_x + 24}],[expr {$y + 16}] 'macro'"
incr y 22
puts $channel "fill '#ffff00'\nrectangle $legend_x,[expr {$y + 7}] [expr {$legend_x + 6}],[expr {$y + 13}]"
puts $channel "fill '#ffffff'\ntext [expr {$legend_x + 24}],[expr {$y + 16}] 'pin'"
close $channel

exec convert -background black +antialias mvg:$cells_mvg \
  -background none -antialias mvg:$notes_mvg -composite $::env(IMAGE_PNG)
file delete $cells_mvg $notes_mvg
