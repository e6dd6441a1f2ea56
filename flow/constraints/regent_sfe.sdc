# PARTS
# Found beside this file, so that the flow and sign-off can read it from
# their own folders. The order matters: ports.sdc needs the clocks, loads
# and case analysis before it measures the mean clock arrival.
set constraints_dir [file dirname [info script]]
foreach part {clocks modes ports crossings} {
  source [file join $constraints_dir $part.sdc]
}
