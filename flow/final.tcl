source flow/open.tcl

set ::clock_tree_built 1
load_stage $build/7_eco.odb

# NET NAMES
# The tie cells and their nets were created with the same names (tie2 and
# tie2), which a Verilog reader rejects, so such nets get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "nets renamed: $renamed"

# FILL
# Plain fill only: the kit's decap cells break M1.b.
filler_placement $final(fill_cells)
global_connect
check_placement -verbose

write_stage $build/8_final.odb
write_def $build/8_final.def
write_verilog $build/8_final.v

# PARASITICS
# The kit's one calibrated rule set, with capacitance scaled per corner as
# sign-off scales it
foreach corner $common(corners) {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $common(platform)/IHP_rcx_patterns.rules
  adjust_rc -cc_factor $common(cap_scale,$corner) -gndc_factor $common(cap_scale,$corner)
  write_spef $build/8_final_$corner.spef
}
foreach corner $common(corners) {
  read_spef -corner $corner $build/8_final_$corner.spef
}
report_design_area
report_stage 8_final
