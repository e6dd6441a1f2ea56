# The plain netlist cut off among its instances
set path [lindex $argv 0]/regent_sfe.v
set channel [open $path]
set text [read $channel]
close $channel
file delete $path
set channel [open $path w]
puts -nonewline $channel [string range $text 0 [expr {[string length $text] * 3 / 4}]]
close $channel
