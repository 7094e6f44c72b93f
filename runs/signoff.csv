name,figure,value
edc,bench_cycles,90630
edc,bench_idle_end_ns,617977
edc,bench_idle_start_ns,296795
edc,bench_line_cycles,512
edc,cell_area_um2,672092
edc,core_area_um2,6.53443e+06
edc,die_area_um2,6.65474e+06
edc,excepted_endpoints,1664
edc,exceptions,14
edc,hold_slack_ns,0.098207
edc,max_delays_ns,49.52
edc,period_ns,9.52
edc,power_mw,254.987
edc,setup_slack_ns,0.402423
edc,synth_cells,44911
edc,timed_endpoints,55739
edc,wire_length_um,4.2573e+06
