# The shift SDC with scan_en held low, as in the other modes
set path [lindex $argv 0]/regent_sfe_shift.sdc
set channel [open $path]
set text [read $channel]
close $channel
if {[regsub -line {^set_case_analysis 1 (\[get_ports \{scan_en\}\])$} $text {set_case_analysis 0 \1} text] != 1} {
  error "no case analysis on scan_en in $path"
}
file delete $path
set channel [open $path w]
puts -nonewline $channel $text
close $channel
