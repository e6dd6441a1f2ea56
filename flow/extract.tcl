source flow/open.tcl

# Extraction orders each net's wires in the database, and the detailed
# router then cannot read some of them back (DRT-1010), so this session
# only writes the parasitics and never the database.
set ::clock_tree_built 1
load_stage $::env(EXTRACT_DB)
foreach corner $common(corners) {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $common(platform)/IHP_rcx_patterns.rules
  adjust_rc -cc_factor $common(cap_scale,$corner) -gndc_factor $common(cap_scale,$corner)
  write_spef $::env(EXTRACT_PREFIX)_$corner.spef
}
