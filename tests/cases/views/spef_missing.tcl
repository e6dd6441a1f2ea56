# The fast corner's parasitics not written
file delete [lindex $argv 0]/regent_sfe_fast.spef
