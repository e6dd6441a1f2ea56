yosys -import
source flow/setup.tcl
source flow/design.tcl

set design [read_design $::env(DESIGN_JSON)]
set top [dict get $design top]
set build $::env(BUILD)

# LIBRARIES
set lib_args {}
foreach lib $common(lib,slow) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $synth(dont_use) {
  lappend dont_use_args -dont_use $cell
}

# ELABORATION
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions --keep-hierarchy]
foreach dir [dict get $design inc] {
  lappend slang_args -I $dir
}
foreach module [tee -q -s result.string select -list-mod =A:liberty_cell] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Each module is optimized on its own, and its registers are then kept apart.
# Flat optimization would merge the copies of a register that the RTL repeats
# in every lane into one flop with a die-wide fanout.
synth -top $top -booth -run :fine
if {$synth(keep_registers)} {
  setattr -set keep 1 t:\$*dff*
}
flatten
opt -purge
synth -top $top -noabc -extra-map +/choices/kogge-stone.v -run fine:check
chformal -remove
delete t:\$print

# Flops take the name of the register they implement.
yosys rename -wire t:\$*dff* t:\$*DFF*
opt -purge

# MAPPING
dfflibmap {*}$lib_args {*}$dont_use_args
setattr -unset keep t:sg13g2_*df*
opt
setundef -zero

set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth(abc_driver)"
puts $channel "set_load $synth(abc_load_ff)"
close $channel
abc -script $synth(abc_script) {*}$lib_args {*}$dont_use_args -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth(tie_hi) -locell {*}$synth(tie_lo)
insbuf -buf sg13g2_buf_1 A X

# REPORTS
tee -o $build/reports/1_synth_check.txt check
tee -o $build/reports/1_synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Cell count with and without the buffers and ties that ABC and hilomap add
set channel [open $build/reports/1_synth_stat.txt]
set total 0
set buffers 0
set flops 0
set macros 0
foreach line [split [read $channel] \n] {
  if {![regexp {^\s+(\d+)\s+\S+\s+((sg13g2|RM_IHPSG13)_\w+)$} $line -> count cell]} {
    continue
  }
  incr total $count
  if {[regexp {^sg13g2_(buf|tiehi|tielo)} $cell]} {
    incr buffers $count
  } elseif {[regexp {^sg13g2_s?df} $cell]} {
    incr flops $count
  } elseif {[string match RM_* $cell]} {
    incr macros $count
  }
}
close $channel
set channel [open $build/reports/1_synth_cells.txt w]
puts $channel "cells $total"
puts $channel "buffers_and_ties $buffers"
puts $channel "cells_without_buffers_and_ties [expr {$total - $buffers}]"
puts $channel "flops $flops"
puts $channel "macros $macros"
close $channel

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp
