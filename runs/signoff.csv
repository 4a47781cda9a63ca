name,figure,value
morlaix,bench_five_rows_rate_pct,13.3
morlaix,bench_frozen_channel_flow_pct,100
morlaix,bench_random_channel_throughput_pct,77.3
morlaix,bench_throughput_pct,96.4
morlaix,cell_area_um2,3931.16
morlaix,core_area_um2,141114
morlaix,die_area_um2,142841
morlaix,excepted_endpoints,21920
morlaix,exceptions,10
morlaix,hold_slack_ns,0.01014
morlaix,max_delays_ns,1.111
morlaix,period_ns,1.111
morlaix,power_mw,398.71
morlaix,setup_slack_ns,0.115287
morlaix,synth_cells,22210
morlaix,timed_endpoints,24753
morlaix,wire_length_um,506336
morlaix-1ghz,bench_five_rows_rate_pct,13.3
morlaix-1ghz,bench_frozen_channel_flow_pct,100
morlaix-1ghz,bench_random_channel_throughput_pct,77.3
morlaix-1ghz,bench_throughput_pct,96.4
morlaix-1ghz,cell_area_um2,3931.16
morlaix-1ghz,core_area_um2,141114
morlaix-1ghz,die_area_um2,142841
morlaix-1ghz,excepted_endpoints,21920
morlaix-1ghz,exceptions,10
morlaix-1ghz,hold_slack_ns,0.01014
morlaix-1ghz,max_delays_ns,1
morlaix-1ghz,period_ns,1
morlaix-1ghz,power_mw,428.475
morlaix-1ghz,setup_slack_ns,0.004287
morlaix-1ghz,synth_cells,22210
morlaix-1ghz,timed_endpoints,24753
morlaix-1ghz,wire_length_um,506336
morlaix_slice,bench_five_rows_rate_pct,13.3
morlaix_slice,bench_frozen_channel_flow_pct,100
morlaix_slice,bench_random_channel_throughput_pct,77.3
morlaix_slice,bench_throughput_pct,96.4
morlaix_slice,cell_area_um2,4335.76
morlaix_slice,core_area_um2,10373.4
morlaix_slice,die_area_um2,10915.8
morlaix_slice,excepted_endpoints,0
morlaix_slice,exceptions,2
morlaix_slice,hold_slack_ns,0.010886
morlaix_slice,period_ns,1.111
morlaix_slice,power_mw,48.959
morlaix_slice,setup_slack_ns,0.015351
morlaix_slice,synth_cells,26445
morlaix_slice,timed_endpoints,23498
morlaix_slice,wire_length_um,210503
morlaix_slice-1ghz,bench_five_rows_rate_pct,13.3
morlaix_slice-1ghz,bench_frozen_channel_flow_pct,100
morlaix_slice-1ghz,bench_random_channel_throughput_pct,77.3
morlaix_slice-1ghz,bench_throughput_pct,96.4
morlaix_slice-1ghz,cell_area_um2,4335.76
morlaix_slice-1ghz,core_area_um2,10373.4
morlaix_slice-1ghz,die_area_um2,10915.8
morlaix_slice-1ghz,excepted_endpoints,0
morlaix_slice-1ghz,exceptions,2
morlaix_slice-1ghz,hold_slack_ns,0.010886
morlaix_slice-1ghz,period_ns,1
morlaix_slice-1ghz,power_mw,52.5817
morlaix_slice-1ghz,setup_slack_ns,0.015351
morlaix_slice-1ghz,synth_cells,26445
morlaix_slice-1ghz,timed_endpoints,23498
morlaix_slice-1ghz,wire_length_um,210503
