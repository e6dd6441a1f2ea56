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
# Scan inputs of flops stay unconnected until the chains are stitched after
# global placement; only those may be listed as unconstrained.
set open_scan_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {SCD SCE} && [$iterm getNet] eq "NULL"} {
      incr open_scan_pins
    }
  }
}
# An asynchronous input keeps a setup bound (set_max_delay) while its hold
# check is removed, which check_setup lists as unconstrained too.
proc setup_bound {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0
  }
  set paths [find_timing_paths -to $pin -path_delay max]
  return [expr {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] < 1e29}]
}

sta::redirect_string_begin
check_setup -verbose
set messages [sta::redirect_string_end]
set listed_scan_pins 0
set section ""
foreach line [split $messages \n] {
  if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb what]} {
    set section $what
    puts $line
    if {[string match unclocked* $what]} {
      fail endpoints $line
    }
  } elseif {[string match "unconstrained endpoint*" $section] && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {[regexp {/(SCD|SCE)$} $pin]} {
      incr listed_scan_pins
    } elseif {![setup_bound $pin]} {
      fail endpoints "unconstrained endpoint $pin"
    }
  }
}
if {$listed_scan_pins > $open_scan_pins} {
  fail endpoints "$listed_scan_pins scan pins unconstrained, $open_scan_pins of them unstitched"
}
puts "unstitched scan inputs: $open_scan_pins"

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
