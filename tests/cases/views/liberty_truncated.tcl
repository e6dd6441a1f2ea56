# The slow model cut off halfway through its pins
set path [lindex $argv 0]/regent_sfe_slow.lib
set channel [open $path]
set text [read $channel]
close $channel
file delete $path
set channel [open $path w]
puts -nonewline $channel [string range $text 0 [expr {[string length $text] / 2}]]
close $channel
