# One repair round of release 1.3 (flow/eco_round.tcl) in which release
# 1.2's cells neither move nor change size. They are locked around every
# detailed placement, the legalization of new cells and the antenna pass's
# included, and cells that were locked or fixed stay as they were.
set channel [open $::env(BUILD)/7_functional_start_cells.txt]
set start_cells [dict create]
while {[gets $channel line] >= 0} {
  dict set start_cells [lindex $line 0] 1
}
close $channel

# They are also dont_touch for the repair, which then only adds cells. A
# resized cell of release 1.2 would have to push its neighbours: on the
# first database of release 1.3 the round's slew and load repair sized up
# a register of the event bus, which overlapped the delay cell beside it
# once the register was locked.
rename read_db read_db_untouched
proc read_db {args} {
  read_db_untouched {*}$args
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

rename detailed_placement detailed_placement_unlocked
proc detailed_placement {args} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement_unlocked {*}$args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# flow/eco_round.tcl names a step that stopped on RSZ-0074 by its first
# list element, which Tcl cannot take from a step that holds {*} (the setup
# repair), so the round stopped there on this database. The round reads the
# script with the first word taken by regexp instead.
set channel [open flow/eco_round.tcl]
set round_script [read $channel]
close $channel
set named {[lindex $command 0] stopped on RSZ-0074}
set fixed [string map [list $named {[regexp -inline {^\S+} $command] stopped on RSZ-0074}] $round_script]
if {$fixed eq $round_script} {
  error "eco: flow/eco_round.tcl no longer names the step by \[lindex \$command 0\]"
}
uplevel #0 $fixed
