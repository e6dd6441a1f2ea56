source flow/setup.tcl

# One session a mode, because OpenSTA keeps case analysis across read_sdc.
set mode $::env(SIGNOFF_MODE)
set odb $::env(CLOCK_SLEW_DB)
set spef $::env(CLOCK_SLEW_SPEF)
set sdc $::env(CLOCK_SLEW_SDC)
set out $::env(CLOCK_SLEW_OUT)
set ::clock_tree_built 1

define_corners {*}$common(corners)
foreach corner $common(corners) {
  foreach lib $common(lib,$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $odb
foreach file $sdc {
  read_sdc $file
}
foreach corner $common(corners) {
  read_spef -corner $corner $spef
}

# CLOCK TREE PINS
# Every instance pin on a net of a propagated clock: buffers, inverters,
# gates and muxes of the tree, and the clock pins of registers, latches and
# macros.
set pins {}
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $pins] == 0} {
  error "no clock tree pins in mode $mode"
}

# SLEWS
set channel [open $out w]
foreach corner $common(corners) {
  array set keys [list -corner $corner]
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  set worst_pin ""
  set measured 0
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "pin $name not found by the timer"
    }
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $scenes max 0 4]
        if {![string is double -strict $slew]} {
          error "slew at $name ($edge, $corner) not read: $slew"
        }
        incr measured
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $name
        }
      }
    }
  }
  puts $channel [join [list $mode $corner [llength $pins] $measured $worst $worst_pin] \t]
}
close $channel
