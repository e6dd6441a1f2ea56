source flow/open.tcl

# Picture of the functional ECO: the cells that it added and the nets that
# it routed again (reports/7_functional.txt), highlighted on the layout,
# over the whole block and for each group of cells.
load_libraries
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

set channel [open $::env(IMAGE_REPORT)]
set section ""
set cells {}
set nets {}
while {[gets $channel line] >= 0} {
  if {[regexp {^cells added} $line]} {
    set section cells
  } elseif {[regexp {^nets routed again} $line]} {
    set section nets
  } elseif {![string match "  *" $line]} {
    set section ""
  } elseif {$section eq "cells"} {
    lappend cells [lindex $line 0]
  } elseif {$section eq "nets"} {
    lappend nets [string trim $line]
  }
}
close $channel
if {[llength $cells] == 0 || [llength $nets] == 0} {
  error "eco image: no cells or nets in $::env(IMAGE_REPORT)"
}

# Nets in one colour, cells in another. Other wires are hidden, so that
# the rerouted ones stand out over the cells.
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco image: no net $name"
  }
  gui::highlight_net $name 1
}
foreach name $cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco image: no cell $name"
  }
  gui::highlight_inst $name 0
}

set options [list -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Reset false}]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image {*}$options -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($value) / $dbu}
}] $::env(IMAGE_PNG)

# GROUPS
# The added cells fall in groups, a cell joining a group when it stands
# within 200 um of one of its cells. Each group gets a picture of its own,
# 60 um round its cells.
set groups {}
foreach name $cells {
  set box [[$block findInst $name] getBBox]
  set point [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set joined {}
  set rest {}
  foreach group $groups {
    set near 0
    foreach other $group {
      if {abs([lindex $other 0] - [lindex $point 0]) + abs([lindex $other 1] - [lindex $point 1]) < 200 * $dbu} {
        set near 1
      }
    }
    if {$near} {
      set joined [concat $joined $group]
    } else {
      lappend rest $group
    }
  }
  set groups [concat $rest [list [concat $joined [list $point]]]]
}
set index 0
foreach group [lsort -command {apply {{a b} {expr {[lindex $a 0 0] - [lindex $b 0 0]}}}} $groups] {
  incr index
  set x0 [expr {[tcl::mathfunc::min {*}[lmap box $group {lindex $box 0}]] / double($dbu) - 60}]
  set y0 [expr {[tcl::mathfunc::min {*}[lmap box $group {lindex $box 1}]] / double($dbu) - 60}]
  set x1 [expr {[tcl::mathfunc::max {*}[lmap box $group {lindex $box 2}]] / double($dbu) + 60}]
  set y1 [expr {[tcl::mathfunc::max {*}[lmap box $group {lindex $box 3}]] / double($dbu) + 60}]
  set path "[file rootname $::env(IMAGE_PNG)]_group$index.png"
  save_image {*}$options -area [list $x0 $y0 $x1 $y1] $path
  puts [format "eco image: group %d, %d cells, %.0f %.0f %.0f %.0f um, %s" $index [llength $group] $x0 $y0 $x1 $y1 $path]
}
