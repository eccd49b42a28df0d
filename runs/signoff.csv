name,figure,value
niaouli_dmr,bench_pixel_latency,8
niaouli_dmr,bench_rebuild_cycles,2880
niaouli_dmr,cell_area_um2,912640
niaouli_dmr,core_area_um2,4.91347e+06
niaouli_dmr,die_area_um2,5.01697e+06
niaouli_dmr,excepted_endpoints,6822
niaouli_dmr,exceptions,16
niaouli_dmr,hold_slack_ns,0.063178
niaouli_dmr,max_delays_ns,10
niaouli_dmr,period_ns,10
niaouli_dmr,pixel_latency_spread,0
niaouli_dmr,power_mw,56.3024
niaouli_dmr,setup_slack_ns,1.5624
niaouli_dmr,synth_cells,45651
niaouli_dmr,timed_endpoints,34924
niaouli_dmr,wire_length_um,2.9833e+06
