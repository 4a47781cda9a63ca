name,figure,value
morlaix,bench_five_rows_rate_pct,13.3
morlaix,bench_frozen_channel_flow_pct,100
morlaix,bench_random_channel_throughput_pct,77.3
morlaix,bench_throughput_pct,96.4
morlaix,cell_area_um2,3862.39
morlaix,core_area_um2,141114
morlaix,die_area_um2,142841
morlaix,excepted_endpoints,21920
morlaix,exceptions,10
morlaix,hold_slack_ns,0.007573
morlaix,max_delays_ns,1.111
morlaix,period_ns,1.111
morlaix,power_mw,399.754
morlaix,setup_slack_ns,0.075175
morlaix,synth_cells,22389
morlaix,timed_endpoints,24753
morlaix,wire_length_um,488670
morlaix_slice,bench_five_rows_rate_pct,13.3
morlaix_slice,bench_frozen_channel_flow_pct,100
morlaix_slice,bench_random_channel_throughput_pct,77.3
morlaix_slice,bench_throughput_pct,96.4
morlaix_slice,cell_area_um2,4338.45
morlaix_slice,core_area_um2,10387.7
morlaix_slice,die_area_um2,10930.6
morlaix_slice,excepted_endpoints,0
morlaix_slice,exceptions,2
morlaix_slice,hold_slack_ns,0.00164
morlaix_slice,period_ns,1.111
morlaix_slice,power_mw,49.1115
morlaix_slice,setup_slack_ns,0.00056
morlaix_slice,synth_cells,26805
morlaix_slice,timed_endpoints,23498
morlaix_slice,wire_length_um,207588
