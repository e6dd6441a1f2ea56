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
