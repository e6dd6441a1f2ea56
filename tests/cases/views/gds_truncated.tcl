# The layout stream cut off halfway
set path [lindex $argv 0]/regent_sfe.gds
set channel [open $path rb]
set data [read $channel [expr {[file size $path] / 2}]]
close $channel
file delete $path
set channel [open $path wb]
puts -nonewline $channel $data
close $channel
