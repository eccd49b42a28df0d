name,figure,value
niaouli_dmr,bench_color_bypass_compared,21
niaouli_dmr,bench_color_bypass_differing,0
niaouli_dmr,bench_color_bypass_timed,27
niaouli_dmr,bench_late_record_shown_after,3
niaouli_dmr,bench_late_record_underruns,1
niaouli_dmr,bench_mid_frame_shown_after,3
niaouli_dmr,bench_mid_frame_underruns,2
niaouli_dmr,bench_panel_hz,120
niaouli_dmr,bench_passed_record_shown_after,3
niaouli_dmr,bench_passed_record_underruns,2
niaouli_dmr,bench_pixel_latency,8
niaouli_dmr,bench_ready_zero_shown_after,3
niaouli_dmr,bench_ready_zero_underruns,2
niaouli_dmr,bench_rebuild_cycles,2880
niaouli_dmr,bench_short_line_shown_after,4
niaouli_dmr,bench_short_line_underruns,1
niaouli_dmr,bench_stripe_margin_min,219
niaouli_dmr,bench_stripe_window,3157
niaouli_dmr,cell_area_um2,897001
niaouli_dmr,core_area_um2,4.91347e+06
niaouli_dmr,die_area_um2,5.01697e+06
niaouli_dmr,excepted_endpoints,6884
niaouli_dmr,exceptions,16
niaouli_dmr,hold_slack_ns,0.029347
niaouli_dmr,max_delays_ns,12
niaouli_dmr,period_ns,8
niaouli_dmr,pixel_latency_spread,0
niaouli_dmr,power_mw,62.3205
niaouli_dmr,setup_slack_ns,0.219087
niaouli_dmr,synth_cells,42040
niaouli_dmr,timed_endpoints,35172
niaouli_dmr,wire_length_um,2.99492e+06
niaouli_dmr_100mhz,bench_color_bypass_compared,21
niaouli_dmr_100mhz,bench_color_bypass_differing,0
niaouli_dmr_100mhz,bench_color_bypass_timed,27
niaouli_dmr_100mhz,bench_late_record_shown_after,3
niaouli_dmr_100mhz,bench_late_record_underruns,1
niaouli_dmr_100mhz,bench_mid_frame_shown_after,3
niaouli_dmr_100mhz,bench_mid_frame_underruns,2
niaouli_dmr_100mhz,bench_panel_hz,90
niaouli_dmr_100mhz,bench_passed_record_shown_after,4
niaouli_dmr_100mhz,bench_passed_record_underruns,1
niaouli_dmr_100mhz,bench_pixel_latency,8
niaouli_dmr_100mhz,bench_ready_zero_shown_after,3
niaouli_dmr_100mhz,bench_ready_zero_underruns,2
niaouli_dmr_100mhz,bench_rebuild_cycles,2880
niaouli_dmr_100mhz,bench_short_line_shown_after,4
niaouli_dmr_100mhz,bench_short_line_underruns,1
niaouli_dmr_100mhz,bench_stripe_margin_min,441
niaouli_dmr_100mhz,bench_stripe_window,3367
niaouli_dmr_100mhz,cell_area_um2,897001
niaouli_dmr_100mhz,core_area_um2,4.91347e+06
niaouli_dmr_100mhz,die_area_um2,5.01697e+06
niaouli_dmr_100mhz,excepted_endpoints,6884
niaouli_dmr_100mhz,exceptions,16
niaouli_dmr_100mhz,hold_slack_ns,0.029347
niaouli_dmr_100mhz,max_delays_ns,12
niaouli_dmr_100mhz,period_ns,10
niaouli_dmr_100mhz,pixel_latency_spread,0
niaouli_dmr_100mhz,power_mw,47.5383
niaouli_dmr_100mhz,setup_slack_ns,1.52957
niaouli_dmr_100mhz,synth_cells,42040
niaouli_dmr_100mhz,timed_endpoints,35172
niaouli_dmr_100mhz,wire_length_um,2.99492e+06
niaouli_dmr_eco1,bench_color_bypass_compared,21
niaouli_dmr_eco1,bench_color_bypass_differing,0
niaouli_dmr_eco1,bench_color_bypass_landing,5
niaouli_dmr_eco1,bench_late_record_shown_after,3
niaouli_dmr_eco1,bench_late_record_underruns,1
niaouli_dmr_eco1,bench_mid_frame_shown_after,3
niaouli_dmr_eco1,bench_mid_frame_underruns,2
niaouli_dmr_eco1,bench_passed_record_shown_after,4
niaouli_dmr_eco1,bench_passed_record_underruns,1
niaouli_dmr_eco1,bench_pixel_latency,8
niaouli_dmr_eco1,bench_ready_zero_shown_after,3
niaouli_dmr_eco1,bench_ready_zero_underruns,2
niaouli_dmr_eco1,bench_rebuild_cycles,2880
niaouli_dmr_eco1,bench_short_line_shown_after,4
niaouli_dmr_eco1,bench_short_line_underruns,1
niaouli_dmr_eco1,cell_area_um2,916590
niaouli_dmr_eco1,core_area_um2,4.91347e+06
niaouli_dmr_eco1,die_area_um2,5.01697e+06
niaouli_dmr_eco1,excepted_endpoints,6854
niaouli_dmr_eco1,exceptions,16
niaouli_dmr_eco1,hold_slack_ns,0.048507
niaouli_dmr_eco1,max_delays_ns,10
niaouli_dmr_eco1,period_ns,10
niaouli_dmr_eco1,pixel_latency_spread,0
niaouli_dmr_eco1,power_mw,56.9614
niaouli_dmr_eco1,setup_slack_ns,1.19769
niaouli_dmr_eco1,synth_cells,45813
niaouli_dmr_eco1,timed_endpoints,35006
niaouli_dmr_eco1,wire_length_um,3.01434e+06
niaouli_dmr_eco2,bench_color_bypass_compared,21
niaouli_dmr_eco2,bench_color_bypass_differing,0
niaouli_dmr_eco2,bench_color_bypass_timed,27
niaouli_dmr_eco2,bench_late_record_shown_after,3
niaouli_dmr_eco2,bench_late_record_underruns,1
niaouli_dmr_eco2,bench_mid_frame_shown_after,3
niaouli_dmr_eco2,bench_mid_frame_underruns,2
niaouli_dmr_eco2,bench_panel_hz,120
niaouli_dmr_eco2,bench_passed_record_shown_after,3
niaouli_dmr_eco2,bench_passed_record_underruns,2
niaouli_dmr_eco2,bench_pixel_latency,8
niaouli_dmr_eco2,bench_ready_zero_shown_after,3
niaouli_dmr_eco2,bench_ready_zero_underruns,2
niaouli_dmr_eco2,bench_rebuild_cycles,2880
niaouli_dmr_eco2,bench_short_line_shown_after,4
niaouli_dmr_eco2,bench_short_line_underruns,1
niaouli_dmr_eco2,bench_stripe_margin_min,219
niaouli_dmr_eco2,bench_stripe_window,3157
niaouli_dmr_eco2,cell_area_um2,899964
niaouli_dmr_eco2,core_area_um2,4.91347e+06
niaouli_dmr_eco2,die_area_um2,5.01697e+06
niaouli_dmr_eco2,excepted_endpoints,6882
niaouli_dmr_eco2,exceptions,16
niaouli_dmr_eco2,hold_slack_ns,0.044068
niaouli_dmr_eco2,max_delays_ns,12
niaouli_dmr_eco2,period_ns,8
niaouli_dmr_eco2,pixel_latency_spread,0
niaouli_dmr_eco2,power_mw,62.4897
niaouli_dmr_eco2,setup_slack_ns,0.353054
niaouli_dmr_eco2,synth_cells,42110
niaouli_dmr_eco2,timed_endpoints,35157
niaouli_dmr_eco2,wire_length_um,3.03615e+06
niaouli_dmr_eco2_100mhz,bench_color_bypass_compared,21
niaouli_dmr_eco2_100mhz,bench_color_bypass_differing,0
niaouli_dmr_eco2_100mhz,bench_color_bypass_timed,27
niaouli_dmr_eco2_100mhz,bench_late_record_shown_after,3
niaouli_dmr_eco2_100mhz,bench_late_record_underruns,1
niaouli_dmr_eco2_100mhz,bench_mid_frame_shown_after,3
niaouli_dmr_eco2_100mhz,bench_mid_frame_underruns,2
niaouli_dmr_eco2_100mhz,bench_panel_hz,90
niaouli_dmr_eco2_100mhz,bench_passed_record_shown_after,4
niaouli_dmr_eco2_100mhz,bench_passed_record_underruns,1
niaouli_dmr_eco2_100mhz,bench_pixel_latency,8
niaouli_dmr_eco2_100mhz,bench_ready_zero_shown_after,3
niaouli_dmr_eco2_100mhz,bench_ready_zero_underruns,2
niaouli_dmr_eco2_100mhz,bench_rebuild_cycles,2880
niaouli_dmr_eco2_100mhz,bench_short_line_shown_after,4
niaouli_dmr_eco2_100mhz,bench_short_line_underruns,1
niaouli_dmr_eco2_100mhz,bench_stripe_margin_min,441
niaouli_dmr_eco2_100mhz,bench_stripe_window,3367
niaouli_dmr_eco2_100mhz,cell_area_um2,899964
niaouli_dmr_eco2_100mhz,core_area_um2,4.91347e+06
niaouli_dmr_eco2_100mhz,die_area_um2,5.01697e+06
niaouli_dmr_eco2_100mhz,excepted_endpoints,6882
niaouli_dmr_eco2_100mhz,exceptions,16
niaouli_dmr_eco2_100mhz,hold_slack_ns,0.044068
niaouli_dmr_eco2_100mhz,max_delays_ns,12
niaouli_dmr_eco2_100mhz,period_ns,10
niaouli_dmr_eco2_100mhz,pixel_latency_spread,0
niaouli_dmr_eco2_100mhz,power_mw,47.6579
niaouli_dmr_eco2_100mhz,setup_slack_ns,1.30125
niaouli_dmr_eco2_100mhz,synth_cells,42110
niaouli_dmr_eco2_100mhz,timed_endpoints,35157
niaouli_dmr_eco2_100mhz,wire_length_um,3.03615e+06
