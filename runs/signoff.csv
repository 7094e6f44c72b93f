name,figure,value
edc,bench_cycles,90630
edc,bench_idle_end_ns,617977
edc,bench_idle_start_ns,296795
edc,bench_line_cycles,512
edc,cell_area_um2,653707
edc,core_area_um2,6.80929e+06
edc,die_area_um2,6.92957e+06
edc,excepted_endpoints,1670
edc,exceptions,14
edc,hold_slack_ns,0.088279
edc,max_delays_ns,49.52
edc,period_ns,9.52
edc,power_mw,251.915
edc,setup_slack_ns,1.0541
edc,synth_cells,43883
edc,timed_endpoints,54410
edc,wire_length_um,4.02374e+06
