source [file join [file dirname [file normalize [info script]]] .. flow units.tcl]

set_thread_count 2
read_db $::env(INTEGRATION_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {values} {
  global dbu
  return [lmap value $values {format %.3f [expr {$value / double($dbu)}]}]
}

proc box {shape} {
  return [microns [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
}

# OUTLINE
puts "die [box [$block getDieArea]]"
puts "core [box [$block getCoreArea]]"

# PINS
# Supply pins are the tap stubs, signal pins the ports.
foreach bterm [$block getBTerms] {
  set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "tap" : "pin"}]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      puts "$kind [$bterm getName] [[$shape getTechLayer] getName] [box $shape]"
    }
  }
}

# CELLS
# Units by name only, as unit_of_name gives them, and "-" for none
foreach inst [$block getInsts] {
  if {![physical_only $inst]} {
    set found [unit_of_name [$inst getName]]
    puts "cell [$inst getName] [expr {$found eq "" ? "-" : $found}] [[$inst getMaster] isSequential] [box [$inst getBBox]]"
  }
}

# SUPPLY GRID
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        puts "grid $net [[$shape getTechLayer] getName] [box $shape]"
      }
    }
  }
}

# SIGNAL WIRES ON THE TOP METALS
# The decoder gives the layer of every path and via, so a via up to
# TopMetal1 counts as well as a segment on it.
set top_layers {}
foreach name {TopMetal1 TopMetal2} {
  lappend top_layers [[ord::get_db_tech] findLayer $name]
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[set operation [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$operation == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$operation == $::odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    }
    if {$layer in $top_layers} {
      puts "top_signal [$net getName] [$layer getName]"
      break
    }
  }
}
puts "end"
