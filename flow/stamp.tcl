# Usage: tclsh flow/stamp.tcl STAMP SETTINGS FILE...
# STAMP is rewritten only when the settings or the content of a file changed,
# so make reruns a stage on content and never on dates alone.
lassign $argv stamp groups
set files [lrange $argv 2 end]
source [file join [file dirname [info script]] setup.tcl]

set lines {}
foreach group $groups {
  foreach key [lsort [array names $group]] {
    if {$group eq "common" && $key eq "threads"} {
      continue
    }
    lappend lines "$group\($key\) [set ${group}($key)]"
  }
}
foreach path $files {
  if {![file exists $path]} {
    puts stderr "stamp: missing input $path"
    exit 1
  }
  lappend lines [exec sha256sum $path]
}

set text "[join $lines \n]\n"
if {[file exists $stamp]} {
  set channel [open $stamp]
  set old [read $channel]
  close $channel
  if {$old eq $text} {
    exit 0
  }
}
file mkdir [file dirname $stamp]
set channel [open $stamp w]
puts -nonewline $channel $text
close $channel
puts "stamp: [file tail $stamp] changed"
