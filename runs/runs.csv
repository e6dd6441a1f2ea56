run,date,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,core area um2,cells,note
r01_flat,2026-12-24,f7a7f77+engine working tree,4_place,-5.345,-1046.585,-0.224,,,2611348,41005,trial synthesis flat with ABC mapped to the period; lane registers merged across lanes
r01_kept,2026-12-24,f7a7f77+engine working tree,4_place,-2.830,-737.731,-0.308,,,2690212,41735,registers kept apart per instance; ABC mapped to the period
r01_delay,2026-12-24,f7a7f77+engine working tree,4_place,-1.372,-233.638,-0.309,,,2787694,47679,registers kept apart; ABC delay mapping; chosen
r02_timing_driven,2026-12-24,f7a7f77+engine working tree,4_place,0.266,0.000,-0.300,,,2787694,47679,timing-driven global placement with scan flops swapped in; chosen
r03_first,2026-12-24,3159528,ci checks failed,-1.372,-233.638,-0.309,,,2787694,47679,14 CI failures: supplies of added buffers unconnected and rows between banks without a TopMetal1 strap
r03_second,2026-12-24,3159528+fixes,ci checks failed,0.785,0.000,-0.304,,,2793018,47589,3 CI failures: VDDARRAY of two Gram macros missed by the SRAM straps and two reset inputs listed by check_setup
r03_third,2026-12-24,1ae32bd,4_place,0.370,0.000,-0.256,,,2742134,44958,CI checks clean; ties shared; utilization 52.18% at the start of placement
r04_scan_place,2026-12-24,304c703+flow,4_place,0.552,0.000,-0.270,,,2724466,,scan stitched in placement order: 8 chains of 876-877 and 2 lockup latches; every mode meets setup at placement
r05_routed,2026-12-24,304c703+flow cd86543,8_final,-6.838,-286.533,-0.559,333,548,2725464,54371,global route 50 iterations with 333 overflow around the Gram rows; detailed route stopped at 4 iterations; no repair after routing; 286 antenna nets
r06_back_to_back,2026-12-25,3383ff6,8_final,-1.725,-42.832,-0.084,0,0,2742134,56393,Gram rows back to back; global route without overflow; router clean after 7 iterations; 1 antenna net; VDDARRAY of the Gram macros cut off; no ECO yet
r07_eco,2026-12-25,3383ff6,8_final,-0.008,-0.014,-0.059,0,0,2742134,57378,sign-off figures: Gram rows 20 um apart with VDDARRAY straps; clock nets on Metal3 and above; ECO on the routed database; setup -0.008 ns on 4 reference-bank reads and hold -0.059 ns at 1 macro input; shift output hold -0.075 ns at evt_out
r08_clean,2026-12-25,a0ba48b+flow 96062f2,8_final,0.192,0.000,0.022,0,0,2725465,55163,sign-off figures from make signoff in a clean checkout: macros clocked 0.5 ns early; far registers on own clock buffers; bus tree brought to the core tree latency in shift; RTL register pairing fixed; SIGNOFF OPEN with electrical open
r09_eco,2026-12-25,a0ba48b+flow f6ab6bb,8_final,0.302,0.000,-0.258,0,,2725465,56461,partial sign-off (slack electrical clocks): electrical clean but for clock pins (own check 8 over 0.28 ns); hold -0.258 ns and bus_clk port skew 1.302 ns from the ECO's untimed clock buffers; ECO in two rounds; make signoff did not finish in the session
r10_clean,2026-12-25,a0ba48b+flow ac29004,8_final,0.197,0.000,-0.081,0,0,2725465,56717,make signoff from a clean checkout: clock edges split per load group after the tree on the global routes and first in each ECO round; hold -0.081 ns and bus_clk port skew 0.684 ns from clock branches across the Gram rows; 5 register outputs up to 310.4 fF; own clock slew 3 pins up to 0.346 ns; IR 0.38% VSS; SIGNOFF FAIL (electrical failed, slack and clocks open)
r11_release,2026-12-26,a0ba48b+flow 3f519ec,8_final,0.472,0.000,0.051,0,0,2725465,56848,make signoff from a clean checkout at 11 threads: far-load step finds register outputs; ECO in three rounds with the last on extracted clocks; crossing clock splits driven by a buf_16; late bus_clk port leaves moved; SIGNOFF PASS; own clock slew 1 pin at 0.308 ns; release 1.0
r12_release,2026-12-26,a0ba48b+flow 6d76259,8_final,0.252,0.000,0.066,0,0,2725465,55333,make signoff from a clean checkout at 11 threads in one make call: core clock tree built per side of the Gram rows; no clock branch crosses the rows; own clock slew worst 0.189 ns; ECO converged in two rounds with a third unchanged; SIGNOFF PASS and every own check; release 1.1
r13_candidate,2026-12-26,a0ba48b+flow 0f517c5 with CTS_LEAN=1 CTS_SHIFT_HOLD_MARGIN=0.05 CTS_SHIFT_PORT_HOLD_MARGIN=0.21,8_final,0.087,0.000,0.047,0,0,2725465,54138,make signoff from a clean checkout at 11 threads: lean clock tree (buf_4 leaves; gated nets split behind a driver beside each gate) and derived hold margins; BIST run is sign-off power workload at datasheet macro power (69.61 mW; fitting 66.01 mW; clock 15.39 mW and 55.40 mW at Liberty macro power in the fitting run); SIGNOFF PASS; setup goal of +0.15 ns missed at res_tready; no release
r14_release,2026-12-26,a0ba48b+flow 402e1d4 with CTS_LEAN=1 CTS_SHIFT_HOLD_MARGIN=0.05 CTS_SHIFT_PORT_HOLD_MARGIN=0.21 ECO_SETUP_MARGIN=0.2,8_final,0.221,0.000,0.047,0,0,2725465,54153,make signoff from a clean checkout at 11 threads: r13 with the ECO setup margin of 0.20 ns derived from the setup goal; SIGNOFF PASS and every own check; fitting run clock 15.38 mW and 55.40 mW at Liberty macro power; peak (BIST) 69.62 mW; release 1.2
r15_release_1_2_1,2026-12-27,a0ba48b+flow 402e1d4 (r14 database) at 9e60628,8_final,0.221,0.000,0.047,0,0,2725465,54153,make signoff THREADS=6 in a fresh clone with r14's stage databases (stamps equal): each power workload in the window of its highest sustained draw; all-macro BIST window 108.13 mW (drop 0.513%/0.525%; current density 24.0%) is sign-off's workload; fitting window 67.59 mW (15.0%); whole fitting run clock 15.38 mW and 55.40 mW at Liberty macro power; SIGNOFF PASS and all 16 own checks; release 1.2.1
r16_release_1_3_trial,2026-12-27,495b216 on r14's database,eco final,0.221,0.000,0.047,0,0,2725465,54166,make eco-signoff THREADS=6 in a fresh clone with r14's stage databases: functional ECO of release 1.3 (13 cells added; 0 moved or resized; 50 nets rerouted); repair rounds settled in round 1; sign-off of signoff/regent_sfe_eco1.toml 28 passed and rtl killed for memory (passed 7 of 7 when run again alone); goals 12 of 12; all 13 own checks passed; no release
r19_release_1_3,2026-12-27,6631e2d from an empty build folder,eco final,0.267,0.000,0.048,0,0,2725465,54169,make signoff RELEASE_1_3=1 THREADS=11 in a fresh clone with an empty build folder (190.7 min): release 1.2 rebuilt (tree stage mirrors 21670 cells at 11 threads where r14 had 21671; setup +0.267 ns; 108.06 mW peak) and signed off with all 16 own checks; release 1.3 ECO on it: 13 cells added and none moved; 49 nets rerouted; SIGNOFF PASS regent_sfe_eco1 29 passed; goals 12 of 12; all 12 own checks; release 1.3's sign-off stopped by hand for 10 min for memory; release 1.3
r20_baseline_2_0,2026-12-27,54f4e9e from an empty build folder,final (sign-off failed),0.587,0.000,-0.013,0,0,2742134,54214,make signoff THREADS=11 in a fresh clone with an empty build folder (fifth start; the first four stopped on flow faults that were fixed: placer divergence; EST-0104 in the clock slew repair; the bus clock mux cloned by the tree builder; the ECO final reading on a flow-only bus_clk to tck pair): SIGNOFF FAIL 25 passed; failed ir (supply taps off the grown die); slack (4 bus input hold endpoints in shift at fast; worst -0.013 ns) and goals (die 2.9555e6 um2 over the outline); own checks power_windows (bench defines; fixed after) and ir_second failed; not signed off
r21_baseline_2_0,2026-12-27,773c667 from an empty build folder,final (sign-off failed on a goal),0.333,0.000,0.045,0,0,2725465,54442,make signoff THREADS=11 in a fresh clone with an empty build folder (99 min): outline from the specification; inputs ask 0.15 ns more hold in the shift stage; placer step bound 1.02; SIGNOFF FAIL 27 passed; failed goals (port_skew_ns 0.507 over 0.25: chain 0 ended on a register behind a clock gate in shift; bus_clk 0.253); all own checks passed; not signed off
r22_baseline_2_0,2026-12-27,0ccfbfd from an empty build folder,final (sign-off failed on antenna),0.468,0.000,0.045,0,0,2725465,54448,make signoff THREADS=11 in a fresh clone with an empty build folder: chains start and end on ungated registers; ECO port clock target 0.15 ns; SIGNOFF FAIL 27 passed; failed antenna (2 far-load nets on Metal3 at ratios 258 and 260 into sg13g2_buf_4 inputs; diodes did not help); every goal passed (port skew 0.233 ns); not signed off
r23_baseline_2_0,2026-12-27,6465570 from an empty build folder,final (signed off),0.468,0.000,0.045,0,0,2725465,54447,make signoff THREADS=11 in a fresh clone with an empty build folder (106 min; exit 0): ECO upsized 4 buffers at antenna violations in round 1; SIGNOFF PASS regent_sfe 28 passed with goals 6 of 6; all 17 own checks passed; 107.82 mW peak; drop 0.521%; release 2.0 baseline (not a release)
r24_gated_bist,2026-12-28,bdaf1ed (synthesis to global route from trial t31 at the same content),final (sign-off failed on two goals),0.534,0.000,0.046,0,0,2725465,54592,make signoff ECO_ROUNDS=4 PLACE_GATE_CENTROID=1 THREADS=8 on trial t31's global route (not from an empty build folder): BIST collars and March sequencers clock-gated; gates at their registers' centroid; four ECO rounds; SIGNOFF FAIL 27 passed; failed goals power_mw 110.98 over 108.6 (clock buffers of the new gated nets 4.96 mW) and port_skew_ns 0.400 over 0.25 (tck in shift; tdo late); all 19 own checks passed; fitting window 60.34 mW; whole fitting run 13.73 mW clock and 48.15 mW Liberty; not signed off
r25_main_defaults,2026-12-29,bbc23b9 + d60bae1 report to detailed route; ECO rounds 1-2 at 83aee9e and round 3 at f8b73e5,final (sign-off open on two listed goals),0.529,0.000,0.044,0,0,2725465,54542,main's defaults (gate centroid off; three ECO rounds) at THREADS=7 (not from an empty build folder in one make: stamps renamed; ECO restarted by own checks and stopped by hand; side own checks rerun by hand): ECO final reading clean; SIGNOFF OPEN 28 passed; goals open port_skew_ns 0.665 and power_mw 111.34 (tb/pending); own checks clock_slew (0.311 ns over 0.280) and phys_cases (case ir_second_peak not rejected) failed; not signed off
r26_clean_signoff,2026-12-29,4e7f8cf from an empty build folder,final (sign-off open on two listed goals),0.393,0.000,0.050,0,0,2725465,54502,make signoff THREADS=11 in a fresh clone with an empty build folder and main's defaults (261 min; exit 0; no stage run by hand and no file changed): ECO in three rounds (253/25/2 changes; round 3 the last with worst clock pin 0.223 ns); one fanout split in round 1; ECO final reading clean; SIGNOFF OPEN 27 passed (lock N/A outside the project folder); goals open port_skew_ns 0.697 (tck in shift; tdo) and power_mw 111.38 (tb/pending); all 19 own checks passed; not signed off
