# The fast model with the slow model's tables under the fast header, as a
# fast view written with the slow corner loaded as well would carry the
# slow clock-to-output delays: the library name, voltage and temperature
# stay the fast corner's, and only the corner order check can see it.
set folder [lindex $argv 0]
proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
set fast [read_file $folder/regent_sfe_fast.lib]
set slow [read_file $folder/regent_sfe_slow.lib]
set pattern {\n  cell \("regent_sfe"\) \{\n}
if {![regexp -indices $pattern $fast fast_cell] || ![regexp -indices $pattern $slow slow_cell]} {
  error "no cell regent_sfe in the fast or the slow model"
}
set path $folder/regent_sfe_fast.lib
file delete $path
set channel [open $path w]
puts -nonewline $channel [string range $fast 0 [lindex $fast_cell 0]-1][string range $slow [lindex $slow_cell 0] end]
close $channel
