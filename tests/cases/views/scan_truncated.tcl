# The scan chain definition cut off inside its last chain
set path [lindex $argv 0]/regent_sfe_scan.txt
set channel [open $path]
set text [read $channel]
close $channel
file delete $path
set channel [open $path w]
puts -nonewline $channel [string range $text 0 [expr {[string length $text] * 19 / 20}]]
close $channel
