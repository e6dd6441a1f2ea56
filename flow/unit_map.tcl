source flow/units.tcl

read_db $::env(UNIT_DB)
lassign [assign_units inst_unit] named joined left
puts "cells by name $named, by connection $joined, unconnected $left"

# CLOCK SOURCE OF EACH REGISTER
# The clock pin's net is followed back through buffers, inverters and delay
# cells. A register is gated when this reaches a clock gate's output, and
# ungated when it reaches a port, a clock mux or any other cell.
proc clock_source {iterm} {
  for {set step 0} {$step < 200} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ungated
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ungated
    }
    set master [[$driver getInst] getMaster]
    if {[string match sg13g2_slgcp* [$master getName]]} {
      return gated
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
      return ungated
    }
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL"} {
      error "[[$driver getInst] getName] has no input A"
    }
  }
  error "no clock source within 200 cells of [[$iterm getInst] getName]"
}

set channel [open $::env(UNIT_MAP) w]
puts $channel "instance\tunit\tclock_pin\tclock_source"
foreach inst [array names inst_unit] {
  set name [string map {\\ ""} [$inst getName]]
  set pin -
  set source -
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK GATE_N} && [$iterm isInputSignal]} {
        set pin [[$iterm getMTerm] getName]
        set source [clock_source $iterm]
      }
    }
  }
  puts $channel "$name\t$inst_unit($inst)\t$pin\t$source"
}
close $channel
puts "wrote [array size inst_unit] instances to $::env(UNIT_MAP)"
