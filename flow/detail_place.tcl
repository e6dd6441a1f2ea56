source flow/open.tcl

load_stage $build/3_global_place.odb
set_dont_use $common(dont_use)

# SCAN CHAINS
source flow/scan.tcl
estimate_parasitics -placement

# BIST CLOCK GATES
if {$place(gate_centroid)} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set match 0
    foreach pattern $place(centroid_gates) {
      set match [expr {$match || [string match $pattern $name]}]
    }
    if {!$match} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      error "gate centroid: $name clocks no register"
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  if {$moved == 0} {
    error "gate centroid: no gate matches $place(centroid_gates)"
  }
  puts "gate centroid: $moved gates at their registers' centroid"
}

# REPAIR
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)

# LEGALIZATION
set_placement_padding -global -left $place(pad_detail) -right $place(pad_detail)
detailed_placement
mirror_cells
check_placement -verbose

estimate_parasitics -placement
report_design_area
# New buffers join the supply nets.
global_connect
write_stage $build/4_place.odb
report_stage 4_place
