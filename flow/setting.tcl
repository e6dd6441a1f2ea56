# Usage: tclsh flow/setting.tcl NAME...
# Prints the values of settings from flow/setup.tcl, for make.
set env(BUILD) [expr {[info exists env(BUILD)] ? $env(BUILD) : "build"}]
source [file join [file dirname [info script]] setup.tcl]
set values {}
foreach name $argv {
  lappend values {*}[set $name]
}
puts [join $values " "]
