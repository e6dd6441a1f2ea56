source flow/open.tcl

# Sign-off's mode reaches the SDC through SIGNOFF_MODE; one session a mode,
# because OpenSTA keeps case analysis and port delays across read_sdc.
set stage $::env(TIMING_STAGE)
set mode $::env(SIGNOFF_MODE)
if {[setting timing(clock_tree_built) 0]} {
  set ::clock_tree_built 1
}
load_stage $build/$stage.odb

if {[setting timing(spef) ""] ne ""} {
  foreach corner $common(corners) {
    read_spef -corner $corner [string map [list CORNER $corner] [setting timing(spef) ""]]
  }
} elseif {[setting timing(parasitics) placement] eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_clocks ${stage}_$mode

# TARGETS
# Setup within 5% of each period in every mode, and core_clk no worse than
# -0.42 ns at placement
set lines [list "mode $mode"]
set channel [open $build/reports/${stage}_${mode}_clocks.txt]
set clocks [read $channel]
close $channel
foreach line [split $clocks \n] {
  if {![regexp {^(\S+)\s+setup\s+slow\s+wns\s+(\S+)} $line -> clock wns] || $wns eq "none"} {
    continue
  }
  set period [get_property [get_clocks $clock] period]
  set floor [expr {-0.05 * $period}]
  if {$clock eq "core_clk"} {
    set floor [expr {max($floor, -0.42)}]
  }
  set verdict [expr {$wns >= $floor ? "met" : "MISSED"}]
  lappend lines [format "%-10s setup wns %8.3f ns, target %7.3f ns: %s" $clock $wns $floor $verdict]
}
# Hold at the slow corner too, where the macro inputs need the most
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set worst [find_timing_paths -path_group $clock -path_delay min -corner slow]
  if {[llength $worst] > 0} {
    lappend lines [format "%-10s hold slow wns %8.3f ns" $clock [get_property [lindex $worst 0] slack]]
  }
}

sta::redirect_file_begin $build/reports/${stage}_${mode}_paths.txt
report_checks -corner slow -path_delay max -group_path_count 2 -format full_clock_expanded
report_checks -corner fast -path_delay min -group_path_count 2 -format full_clock_expanded
sta::redirect_file_end
set channel [open $build/reports/${stage}_${mode}_targets.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
