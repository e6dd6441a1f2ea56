package require json

proc read_design {path} {
  set channel [open $path]
  set design [json::json2dict [read $channel]]
  close $channel
  return $design
}

proc design_sdc {design} {
  if {[dict exists $design flow sdc]} {
    return [dict get $design flow sdc]
  }
  return {}
}

# Called by make: print the RTL files or the flow SDC files of design.json
if {[info exists argv0] && [file tail $argv0] eq "design.tcl"} {
  set design [read_design [lindex $argv 0]]
  switch [lindex $argv 1] {
    files { puts [join [dict get $design files] " "] }
    sdc { puts [join [design_sdc $design] " "] }
    top { puts [dict get $design top] }
  }
}
