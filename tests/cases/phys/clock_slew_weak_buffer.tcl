# The clock tree buffer whose net spans the widest box becomes an
# sg13g2_buf_1, so that its loads see a slow edge. The nets stay as they
# were, so the final SPEF still fits. Written to CASE_OUT, the buffer's
# output pin to CASE_PIN.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CASE_IN)
set block [[$db getChip] getBlock]

set chosen ""
set widest 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set box [[$output getNet] getTermBBox]
  set span [expr {[$box dx] + [$box dy]}]
  if {$span > $widest || ($span == $widest && [string compare [$inst getName] [$chosen getName]] < 0)} {
    set widest $span
    set chosen $inst
  }
}
if {$chosen eq ""} {
  error "no clock tree buffer in $::env(CASE_IN)"
}

set weak [$db findMaster sg13g2_buf_1]
if {$weak eq "NULL"} {
  error "sg13g2_buf_1 not in the database's libraries"
}
set micron [$block getDbUnitsPerMicron]
puts "[$chosen getName]: [[$chosen getMaster] getName] to sg13g2_buf_1, net box [format %.1f [expr {$widest / double($micron)}]] um half perimeter"
if {![$chosen swapMaster $weak]} {
  error "cannot swap the master of [$chosen getName]"
}
odb::write_db $db $::env(CASE_OUT)
set channel [open $::env(CASE_PIN) w]
puts $channel "[$chosen getName]/X"
close $channel
