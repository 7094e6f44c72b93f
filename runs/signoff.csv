name,figure,value
edc,bench_cycles,90605
edc,bench_idle_end_ns,617977
edc,bench_idle_start_ns,296795
edc,bench_line_cycles,512
edc,cell_area_um2,733134
edc,core_area_um2,6.68389e+06
edc,die_area_um2,6.80617e+06
edc,excepted_endpoints,1664
edc,exceptions,14
edc,hold_slack_ns,0.101991
edc,max_delays_ns,49.52
edc,period_ns,9.52
edc,power_mw,257.508
edc,setup_slack_ns,0.530347
edc,synth_cells,48893
edc,timed_endpoints,58341
edc,wire_length_um,4.44851e+06
edc_eco,bench_cycles,90630
edc_eco,bench_idle_end_ns,617977
edc_eco,bench_idle_start_ns,296795
edc_eco,bench_line_cycles,512
edc_eco,cell_area_um2,683951
edc_eco,core_area_um2,6.53443e+06
edc_eco,die_area_um2,6.65474e+06
edc_eco,excepted_endpoints,1664
edc_eco,exceptions,14
edc_eco,hold_slack_ns,0.063375
edc_eco,max_delays_ns,49.52
edc_eco,period_ns,9.52
edc_eco,power_mw,252.047
edc_eco,setup_slack_ns,0.838144
edc_eco,synth_cells,45247
edc_eco,timed_endpoints,55907
edc_eco,wire_length_um,4.20392e+06
