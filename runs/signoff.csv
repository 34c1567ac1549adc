name,figure,value
bpa,bench_cycles,20716
bpa,bench_ingest_beats_per_cycle,1
bpa,bench_lanes,4
bpa,bench_report_interval_cycles,72
bpa,bench_report_latency_cycles,19
bpa,bench_window_end_ns,18157.6
bpa,bench_window_start_ns,162.8
bpa,cell_area_um2,15176.8
bpa,core_area_um2,44423.5
bpa,die_area_um2,46378.4
bpa,excepted_endpoints,1016
bpa,exceptions,18
bpa,hold_slack_ns,0.005489
bpa,max_delays_ns,15.9412
bpa,period_ns,0.94118
bpa,power_mw,77.3767
bpa,report_interval_slack_cycles,0
bpa,report_latency_spread_cycles,0
bpa,setup_slack_ns,0.009555
bpa,synth_cells,103400
bpa,timed_endpoints,58958
bpa,wire_length_um,777683
bpa_vt,bench_cycles,20716
bpa_vt,bench_ingest_beats_per_cycle,1
bpa_vt,bench_lanes,4
bpa_vt,bench_report_interval_cycles,72
bpa_vt,bench_report_latency_cycles,19
bpa_vt,bench_window_end_ns,18157.6
bpa_vt,bench_window_start_ns,162.8
bpa_vt,cell_area_um2,15176.8
bpa_vt,core_area_um2,44423.5
bpa_vt,die_area_um2,46378.4
bpa_vt,excepted_endpoints,1016
bpa_vt,exceptions,18
bpa_vt,hold_slack_ns,0.005489
bpa_vt,max_delays_ns,15.9412
bpa_vt,period_ns,0.94118
bpa_vt,power_mw,77.305
bpa_vt,report_interval_slack_cycles,0
bpa_vt,report_latency_spread_cycles,0
bpa_vt,setup_slack_ns,0.008738
bpa_vt,synth_cells,103400
bpa_vt,timed_endpoints,58958
bpa_vt,wire_length_um,777683
