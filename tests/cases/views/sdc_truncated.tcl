# The functional SDC cut off in its last lines, among the output loads
set path [lindex $argv 0]/regent_sfe_func.sdc
set channel [open $path]
set text [read $channel]
close $channel
file delete $path
set channel [open $path w]
puts -nonewline $channel [string range $text 0 end-300]
close $channel
