# A setting can be overridden from make or the environment by its upper-case
# name, for example PLACE_DENSITY=0.6 for place(density).
proc setting {name default} {
  set key [string toupper [string map {( _ ) ""} $name]]
  if {[info exists ::env($key)] && $::env($key) ne ""} {
    return $::env($key)
  }
  return $default
}

# PLATFORM
set common(design) regent_sfe
set common(kit) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set common(platform) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set common(tech_lef) $common(kit)/sg13g2_stdcell/lef/sg13g2_tech.lef
set common(cell_lef) $common(kit)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set common(site) CoreSite
set common(macros) {
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}
set common(macro_lefs) [lmap macro $common(macros) {
  string cat $common(kit)/sg13g2_sram/lef/$macro.lef
}]

# Liberty by corner. The SRAM fast view is characterized at -55 C, the
# cells' at -40 C; both are the kit's fastest. Sign-off judges slew and load
# at the typical corner too, so every repair sees it.
set common(corners) {slow typ fast}
set common(lib,slow) [list $common(kit)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set common(lib,typ) [list $common(kit)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set common(lib,fast) [list $common(kit)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $common(macros) {
  lappend common(lib,slow) $common(kit)/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  lappend common(lib,typ) $common(kit)/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
  lappend common(lib,fast) $common(kit)/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# Sign-off scales the capacitance of the kit's one calibrated extraction rule
# set by corner, and the flow's wire estimates and extractions do the same.
set common(cap_scale,slow) 1.12
set common(cap_scale,typ) 1.0
set common(cap_scale,fast) 0.88

# The platform gives Metal5 0.086 fF/um, and extraction of run r08's routed
# nets gives 0.207 (scripts/fit_layer_cap.py: capacitance against length per
# layer over 47,000 nets; Metal3 and Metal4 came within 15% of the platform).
# Long nets run on Metal5, and their global-route estimate read half their
# extracted load. The estimates take this value (pF/um).
set common(layer_capacitance) {Metal5 2.07e-04}

# The SRAM views' output tables end at this load (pF)
set common(macro_output_cap) 0.064

# Timing derates, early and late, on cells and nets
set common(derate_early) 0.95
set common(derate_late) 1.05

# Cells that neither synthesis nor repair may use. Clock gates come only from
# the RTL wrapper, and sg13g2_dfrbp_2 is left out as in the flow's platform.
set common(dont_use) {
  sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1
}

# Placeholder clocks, used only while design.json names no flow SDC
set common(placeholder_clocks) {core_clk 8.333 bus_clk 10.0 tck 40.0}

# SYNTHESIS
set synth(abc_script) [setting synth(abc_script) flow/abc.script]
set synth(keep_registers) [setting synth(keep_registers) 1]
set synth(abc_driver) sg13g2_buf_4
set synth(abc_load_ff) 6.0
set synth(tie_hi) {sg13g2_tiehi L_HI}
set synth(tie_lo) {sg13g2_tielo L_LO}
# Delay cells are for hold repair, and scan flops come in at the floorplan.
set synth(dont_use) [concat $common(dont_use) sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 \
  sg13g2_dlygate4sd3_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2]

# FLOORPLAN
set floorplan(utilization) [setting floorplan(utilization) 0.52]
set floorplan(aspect) 1.8
# The outline froze with release 1.2's netlist, whose 52% it gave; a new
# netlist is placed in it rather than sizing a die of its own. The value
# "cells" sizes the die from the cell area, as before the freeze.
set floorplan(die) [setting floorplan(die) {2299.68 1277.64}]
# 30.24 um is the 30 um margin rounded up to both the site width (0.48)
# and the row height (3.78), so rows and tracks start on the die's grid.
set floorplan(core_margin) 30.24
set floorplan(scan_flop) sg13g2_sdfrbpq_1
set floorplan(remove_abc_buffers) 1
set floorplan(tie_fanout) 8
set floorplan(track_pitch_x) 0.48
set floorplan(track_pitch_y) 0.42

# Macro arrangement in core coordinates
set floorplan(macro_halo) [setting floorplan(macro_halo) 20.0]
set floorplan(macro_edge) 90.0
set floorplan(macro_channel) [setting floorplan(macro_channel) 80.0]
set floorplan(pin_channel) [setting floorplan(pin_channel) 200.0]
# The Gram rows stand back to back with no rows between them: logic placed
# there was walled in, and its nets detoured around both rows (runs/r05).
set floorplan(corridor) [setting floorplan(corridor) 20.0]
set floorplan(centre_gap) 375.0
# The event bus's mid stage sits in a fence of this width and height (um)
# at the die's x centre, on the corridor (the plan's floorplan: entry at the
# west edge, mid-block at the centre, exit at the east edge). Left to the
# placer, release 2.0's mid stage went to the west edge beside the entry
# stage, and the tree builder then cloned the bus clock mux for the exit
# stage alone (runs/r20_baseline_2_0.rst). 0 leaves the stage unfenced.
set floorplan(bus_mid_fence) [setting floorplan(bus_mid_fence) {100.0 100.0}]
set floorplan(bus_mid_pattern) {u_event_bus.mid_q*}

# Pins: edge, layer, pitch in tracks, and the ports in order
set floorplan(pin_groups) {
  north Metal4 4 {spec_tdata[0:15] spec_tvalid spec_tlast core_clk core_rst_n spec_tready spec_tdata[16:31]}
  east Metal3 3 {evt_out[0:71] res_tdata[0:31] res_tvalid res_tlast res_tready}
  west Metal3 3 {evt_in[0:35] bus_rst_n bus_clk evt_in[36:71]}
  south Metal4 4 {tck tms tdi trst_n tdo tdo_en scan_en scan_in[7:0] scan_out[7:0]}
}

# POWER GRID
set pdn(followpin_width) 0.44
set pdn(sram_strap_width) 3.0
set pdn(sram_strap_pitch) 24.0
set pdn(sram_strap_start) 8.0
# Rows between macros are about 48 um long; a TopMetal1 pair must cross each
# of them, so the pitch stays under 40 um.
set pdn(tm1_width) 3.0
set pdn(tm1_spacing) 3.0
set pdn(tm1_pitch) 36.0
# TopMetal2 straps wider than 5 um keep 5 um to any parallel line (TM2.bR);
# the pair spacing below holds that for every strap.
set pdn(tm2_width) 8.0
set pdn(tm2_spacing) 8.0
set pdn(tm2_pitch) 100.0
set pdn(taps_per_edge) 5
set pdn(tap_size) 8.0
set pdn(tap_clearance) 5.0

# PLACEMENT
set place(density) [setting place(density) 0.60]
set place(timing_driven) [setting place(timing_driven) 1]
set place(routability_driven) [setting place(routability_driven) 1]
# Upper bound of the placer's step coefficient (global_placement
# -max_phi_coef; the tool's default is 1.05). On release 2.0's netlist the
# default diverged once overflow came near 0.15, the same at 4 and 11
# threads (overflow rising again to 0.55, HPWL from 2.6 to 80 m); 1.04
# converged without the bus mid-stage fence and diverged with it (the
# placer's own check then reverted to overflow 0.138); at 1.03 the density
# penalty grows more slowly still and placement with the fence converged
# at iteration 2,330 (runs/r20_baseline_2_0.rst, global placement). On the
# specification's outline 1.03 diverged too, 90 iterations after the fenced
# region had finished, and the placer's own check reverted to overflow
# 0.146; 1.02 converged at iteration 4,816 with 5.6% routability inflation
# against 13.5%, and its global routes were 2.3% shorter at the same slack
# (runs/r21_baseline_2_0.rst, trials).
set place(max_phi_coef) [setting place(max_phi_coef) 1.02]
set place(pad_global) 0
set place(pad_detail) 0
# With place(gate_centroid), the clock gates of the BIST collars and March
# sequencers are moved to the centroid of their registers before
# legalization. The placer left them up to 800 um away, pulled by the
# enable, which reaches every collar (run r24's record, trials).
set place(gate_centroid) [setting place(gate_centroid) 0]
set place(centroid_gates) {u_collar_*.u_clock_gate.u_cell u_march_*.u_clock_gate.u_cell}
set place(slew_margin) 20
set place(cap_margin) 20
set place(port_buffer) sg13g2_buf_4
# Loads that routing detours make slow get a buffer beside them
# (flow/far_loads.tcl); groups are at most this far apart (um).
set place(far_buffer) sg13g2_buf_4
set place(far_distance) 100.0
set place(far_count) 3000

# SCAN
set scan(chains) 8
set scan(lockup) sg13g2_dllrq_1
set scan(strip) 100.0
set scan(unscanned) {u_tap.state_q* u_tap.ir_shift_q* u_tap.ir_q* test_mode*}
set scan(first_stage) *_sync.stage1_q*
set scan(clock_muxes) {u_core_clock_mux.u_cell core u_bus_clock_mux.u_cell bus}

# CLOCK TREE
set cts(buffers) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts(root_buffer) sg13g2_buf_16
set cts(cluster_size) 8
set cts(cluster_diameter) 60
set cts(macro_cluster_size) 2
set cts(macro_cluster_diameter) 10
set cts(buffer_distance) 100
set cts(split_buffer) sg13g2_buf_8
set cts(sink_distance) 150.0
# The bus tree gets buffers behind its mux until its registers' mean latency
# below the mux reaches the core registers' (flow/bus_clock.tcl)
set cts(bus_mux) u_bus_clock_mux.u_cell
set cts(core_mux) u_core_clock_mux.u_cell
# With cts(sides) set, the core clock's tree is built per side of these
# macros' rows (flow/clock_sides.tcl), so that no clock branch crosses
# them. Run r11's record has its trial through detailed route; CTS_SIDES=0
# builds the single tree of runs r09 to r11.
set cts(sides) [setting cts(sides) 1]
set cts(side_macros) u_gram_*
set cts(clock_ports) {core_clk bus_clk tck}
# Without the list of clock nets the tree builder treats the two taps as
# clock gates, and left gates driving their trees' roots from afar
set cts(side_net_list) [setting cts(side_net_list) 1]
# With cts(lean), a tree of fewer and smaller buffers (doc/constraints.rst,
# Clock tree): leaves of sg13g2_buf_4 under at most eight sinks, trunks of
# sg13g2_buf_8, and the gated nets built by flow/clock_gated.tcl, a gate
# driving up to cts(gate_direct) leaves itself, else a driver beside it.
# CTS_LEAN=0 builds release 1.1's tree (run r12).
set cts(lean) [setting cts(lean) 1]
set cts(leaf_buffer) sg13g2_buf_4
set cts(tree_buffer) [setting cts(tree_buffer) sg13g2_buf_8]
set cts(gate_pattern) sg13g2_*lgcp*
set cts(gate_driver) sg13g2_buf_8
set cts(gate_direct) 0
# With cts(gated_sides), off by default, a gated net with registers on
# both sides of the Gram rows gets a driver and leaves on each side, behind
# a driver beside the gate. A Gram
# collar's registers lie on both sides, and in run r24 its leaves spanned
# the rows and the slew repair chained edge buffers along the detours
# (runs/r24_gated_bist.rst, trials).
set cts(gated_sides) [setting cts(gated_sides) 0]
set cts(bus_tolerance) 0.0
set cts(bus_buffer_limit) 20
set cts(setup_margin) 0.0
# Hold margins are derived in doc/constraints.rst (Hold margins) from how
# far later stages moved hold in run r12. The tree stage's also serves the
# repair on the global routes.
set cts(hold_margin) 0.05
# The shift repair reads the same core paths as the tree stage, which moved
# the same way, so it takes the tree stage's 0.05 ns. Release 1.1's 0.1 ns
# padded 587 endpoints that the tree stage had repaired.
set cts(shift_hold_margin) [setting cts(shift_hold_margin) 0.05]
# Output hold in shift fell by up to 0.26 ns from the shift stage to the
# final database in run r12, at evt_out, as its registers' clock moved
# earlier against the mean tck arrival on the global routes and in the
# ECO, so the outputs ask 0.21 ns more than the registers' 0.05. Release
# 1.1 used 0.2.
set cts(shift_port_hold_margin) [setting cts(shift_port_hold_margin) 0.21]
# Input hold in shift fell by 0.14 ns at evt_in[44] from the shift stage
# (+0.131 ns) to sign-off (-0.013 ns) in run r20: the stage's placement
# estimate gave the long input net 0.11 ns of wire delay at fast that the
# routed net does not have, and the mean tck arrival that the budget counts
# from moved 0.07 ns earlier. The inputs ask 0.15 ns more than the
# registers' 0.05.
set cts(shift_input_hold_margin) [setting cts(shift_input_hold_margin) 0.15]
set cts(hold_buffer_percent) 20
# Clock loads are held this far inside the SDC's clock transition limit by
# buffers added on the net (flow/clock_slew.tcl)
set cts(clock_slew_margin) 20
set cts(clock_slew_buffer) sg13g2_buf_8
set cts(clock_slew_passes) 5
# Over-target loads within this many microns of the farthest one share a
# new buffer; a driver of these masters is upsized along the list first,
# in the tree stage only.
set cts(clock_slew_radius) 150.0
set cts(clock_slew_sizes) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Macros are clocked this long before the mean register arrival at slow
# (flow/macro_clock.tcl): read paths bind, write paths had 4.4 ns to spare.
set cts(macro_early) [setting cts(macro_early) 0.5]
set cts(macro_tolerance) 0.1
set cts(macro_passes) 4

# ROUTING LAYERS
# Clock nets keep to Metal3 and above, whose resistance is a half to a
# quarter of Metal2's: leaf nets that detoured around the Gram rows on
# Metal2 reached 400 ps of slew at the typical corner.
set route(min_layer) Metal2
set route(max_layer) Metal5
set route(clock_min_layer) Metal3
set route(adjustment) {Metal2 0.5 Metal3 0.4 Metal4 0.2 Metal5 0.15}

# GLOBAL ROUTE
set global_route(congestion_iterations) 50
set global_route(adjustment) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set global_route(setup_margin) 0.05
set global_route(antenna_iterations) 3
# Clock edges again on the global routes, which go round the Gram rows: in
# run r09 the tree stage's estimate read 0.22 ns at most and the global
# routes 0.75 ns (clknet delaynet_29_core_clk) at slow.
set global_route(clock_slew_passes) 3
set global_route(antenna_margin) 10

# DETAILED ROUTE
# Iterations are capped so that a route that does not converge stops with
# its violations reported instead of running all 64. The first pass over
# this block takes about 9 minutes and leaves about 11,000 violations.
set detail_route(end_iteration) [setting detail_route(end_iteration) 20]

# ECO
# After the route, repair works on extracted parasitics, in rounds until a
# round changes no cell. The last round adds no clock buffer, so that its
# hold repair times every clock net on extracted wire (flow/eco.tcl). The
# stage fails on any violation in the extraction of its final database.
# Up to eco(clock_rounds) rounds follow round eco(rounds) while a clock pin
# on a round's input extraction is over the clock transition limit: such
# a round runs the clock step, and the next one reads its buffers' wires.
# With eco(rounds) at 4, a fourth round follows when the third still
# changed cells. Release 2.0's gated RTL, trial of run r24: the third and
# last round repaired two hold endpoints, and the final extraction read
# -0.029 ns on a scan path into a collar register behind its gate's long
# leaf net (u_collar_gram_a0.bist_din[14]), which no round read again.
set eco(rounds) [setting eco(rounds) 3]
set eco(clock_rounds) [setting eco(clock_rounds) 2]
# Slack below this on the final extraction fails the stage (ns); a small
# negative value so that a latch's zero of borrowed time passes
set eco(final_slack) [setting eco(final_slack) -1e-5]
set eco(dont_use) {sg13g2_buf_1}
# Setup margin of the ECO's timing repair (ns); release 1.1 repaired to
# 0.02 ns. Release 1.2 asks +0.15 ns of setup slack at sign-off in every
# mode, and the ECO's reading of the extraction has been within 0.05 ns of
# sign-off's (run r13: +0.058 ns here, +0.087 ns at sign-off, on the same
# res_tready path), so a repair to 0.15 + 0.05 = 0.20 ns meets the goal
# wherever the repair succeeds (doc/constraints.rst, Setup margin at the ECO).
set eco(setup_margin) [setting eco(setup_margin) 0.2]
set eco(hold_margin) 0.03
set eco(antenna_rounds) 2
# Passes that repair the nets that the round's diodes took over the fanout
# limit (flow/eco_round.tcl, loads after the diodes)
set eco(fanout_passes) [setting eco(fanout_passes) 2]
# Buffers at a pin still over the antenna limit after the diodes, and the
# size that replaces each (flow/eco_round.tcl, gate area)
set eco(antenna_upsize) {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
# A clock split point within this many microns of a macro moves to its
# loads (flow/eco_clock.tcl); the macros' placement halo
set eco(macro_halo) 20.0
# The buffer that drives a clock split across a macro (flow/eco_clock.tcl)
set eco(crossing_buffer) sg13g2_buf_16
# Clocks whose port registers' leaves move to on-time parents, with their
# port patterns (flow/port_clock.tcl), and the lateness that moves a leaf.
# Release 1.2's goal is 0.25 ns at sign-off on bus_clk. In run r21 the
# step read 0.208 ns at its last round where sign-off read 0.253 ns at
# u_event_bus.entry_q[15] (0.045 ns more), so the step aims 0.1 ns inside
# the goal.
set eco(port_clocks) {bus_clk {evt_*}}
set eco(port_skew_target) 0.15

# FINAL
set final(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set final(layer_map) $common(platform)/sg13g2.map
set final(cell_gds) [list $common(kit)/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach macro $common(macros) {
  lappend final(cell_gds) $common(kit)/sg13g2_sram/gds/$macro.gds
}

set common(threads) [setting threads 8]
