source flow/open.tcl

load_libraries
read_db $build/4_place.odb
set block [ord::get_db_block]
set failures 0

proc fail {item message} {
  global failures
  puts "FAIL $item: $message"
  incr failures
}

# CONSTRAINTS
# A name that matches nothing is an error here, not a warning.
sta::redirect_string_begin
foreach sdc [flow_sdc] {
  read_sdc $sdc
}
set messages [sta::redirect_string_end]
puts $messages
foreach line [split $messages \n] {
  if {[regexp {not found|no valid objects|matches nothing} $line]} {
    fail sdc $line
  }
}

# ENDPOINTS
sta::redirect_string_begin
check_setup -verbose
set messages [sta::redirect_string_end]
puts $messages
foreach line [split $messages \n] {
  if {[regexp {There (is|are) \d+ (unconstrained endpoints?|unclocked register/latch pins?)} $line]} {
    fail endpoints $line
  }
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macro "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macro "$name lies outside the core"
  }
  foreach value [$inst getLocation] {
    if {$value % $grid != 0} {
      fail macro "$name at [$inst getLocation] is off the manufacturing grid"
    }
  }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    if {[$first getId] < [$second getId] &&
        [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail macro "[$first getName] overlaps [$second getName]"
    }
  }
}
puts "macros checked: [llength $macros]"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail supply "$unconnected supply pins in all are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail supply "check_power_grid $net: $message"
  }
}

if {$failures > 0} {
  puts "ci checks: $failures failures"
  exit 1
}
puts "ci checks: clean"
