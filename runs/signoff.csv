name,figure,value
regent_sfe,bench_diagnosis_cycles,26428
regent_sfe,bench_iteration_cycles,44
regent_sfe,bench_pixel_cycles,5313
regent_sfe,cell_area_um2,925317
regent_sfe,core_area_um2,2.72546e+06
regent_sfe,die_area_um2,2.93816e+06
regent_sfe,excepted_endpoints,24742
regent_sfe,exceptions,20
regent_sfe,hold_slack_ns,0.05009
regent_sfe,max_delays_ns,58.333
regent_sfe,period_ns,8.333
regent_sfe,power_mw,111.376
regent_sfe,setup_slack_ns,0.3925
regent_sfe,synth_cells,89321
regent_sfe,timed_endpoints,84936
regent_sfe,wire_length_um,4.07294e+06
