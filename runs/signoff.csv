name,figure,value
regent_sfe,bench_diagnosis_cycles,26428
regent_sfe,bench_iteration_cycles,44
regent_sfe,bench_pixel_cycles,5313
regent_sfe,cell_area_um2,918224
regent_sfe,core_area_um2,2.72546e+06
regent_sfe,die_area_um2,2.93816e+06
regent_sfe,excepted_endpoints,24754
regent_sfe,exceptions,20
regent_sfe,hold_slack_ns,0.045351
regent_sfe,max_delays_ns,58.333
regent_sfe,period_ns,8.333
regent_sfe,power_mw,107.818
regent_sfe,setup_slack_ns,0.468132
regent_sfe,synth_cells,90468
regent_sfe,timed_endpoints,84874
regent_sfe,wire_length_um,4.06712e+06
regent_sfe_eco1,bench_diagnosis_cycles,26428
regent_sfe_eco1,bench_iteration_cycles,44
regent_sfe_eco1,bench_pixel_cycles,5313
regent_sfe_eco1,cell_area_um2,911959
regent_sfe_eco1,core_area_um2,2.72546e+06
regent_sfe_eco1,die_area_um2,2.93816e+06
regent_sfe_eco1,excepted_endpoints,24762
regent_sfe_eco1,exceptions,20
regent_sfe_eco1,hold_slack_ns,0.047777
regent_sfe_eco1,max_delays_ns,58.333
regent_sfe_eco1,period_ns,8.333
regent_sfe_eco1,power_mw,108.058
regent_sfe_eco1,setup_slack_ns,0.267141
regent_sfe_eco1,synth_cells,90482
regent_sfe_eco1,timed_endpoints,84878
regent_sfe_eco1,wire_length_um,4.02428e+06
