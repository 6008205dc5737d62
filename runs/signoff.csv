name,figure,value
ettringite_bin,bench_append_interval_cycles,1
ettringite_bin,bench_flush_cycles,1573
ettringite_bin,bench_triangle_interval_cycles,3
ettringite_bin,cell_area_um2,15787.8
ettringite_bin,core_area_um2,31430.7
ettringite_bin,die_area_um2,33030.3
ettringite_bin,excepted_endpoints,25908
ettringite_bin,exceptions,8
ettringite_bin,hold_slack_ns,0.001675
ettringite_bin,max_delays_ns,10.9433
ettringite_bin,period_ns,0.9433
ettringite_bin,power_mw,95.3993
ettringite_bin,setup_slack_ns,0.000555
ettringite_bin,synth_cells,88114
ettringite_bin,timed_endpoints,90748
ettringite_bin,wire_length_um,969427
