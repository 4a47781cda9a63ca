name,figure,value
morlaix,bench_five_rows_rate_pct,13.3
morlaix,bench_frozen_channel_flow_pct,100
morlaix,bench_random_channel_throughput_pct,77.4
morlaix,bench_throughput_pct,95.9
morlaix,cell_area_um2,3882.79
morlaix,core_area_um2,140856
morlaix,die_area_um2,142581
morlaix,excepted_endpoints,21996
morlaix,exceptions,10
morlaix,hold_slack_ns,0.008672
morlaix,max_delays_ns,1.111
morlaix,period_ns,1.111
morlaix,power_mw,398.21
morlaix,setup_slack_ns,0.121681
morlaix,synth_cells,22450
morlaix,timed_endpoints,24901
morlaix,wire_length_um,496942
morlaix-1ghz,bench_five_rows_rate_pct,13.3
morlaix-1ghz,bench_frozen_channel_flow_pct,100
morlaix-1ghz,bench_random_channel_throughput_pct,77.4
morlaix-1ghz,bench_throughput_pct,95.9
morlaix-1ghz,cell_area_um2,3882.79
morlaix-1ghz,core_area_um2,140856
morlaix-1ghz,die_area_um2,142581
morlaix-1ghz,excepted_endpoints,21996
morlaix-1ghz,exceptions,10
morlaix-1ghz,hold_slack_ns,0.008672
morlaix-1ghz,max_delays_ns,1
morlaix-1ghz,period_ns,1
morlaix-1ghz,power_mw,428.024
morlaix-1ghz,setup_slack_ns,0.010681
morlaix-1ghz,synth_cells,22450
morlaix-1ghz,timed_endpoints,24901
morlaix-1ghz,wire_length_um,496942
morlaix_slice,bench_five_rows_rate_pct,13.3
morlaix_slice,bench_frozen_channel_flow_pct,100
morlaix_slice,bench_random_channel_throughput_pct,77.4
morlaix_slice,bench_throughput_pct,95.9
morlaix_slice,cell_area_um2,4324.6
morlaix_slice,core_area_um2,10362.8
morlaix_slice,die_area_um2,10905.1
morlaix_slice,excepted_endpoints,0
morlaix_slice,exceptions,2
morlaix_slice,hold_slack_ns,0.013527
morlaix_slice,period_ns,1.111
morlaix_slice,power_mw,48.8963
morlaix_slice,setup_slack_ns,0.005183
morlaix_slice,synth_cells,26506
morlaix_slice,timed_endpoints,23318
morlaix_slice,wire_length_um,212084
morlaix_slice-1ghz,bench_five_rows_rate_pct,13.3
morlaix_slice-1ghz,bench_frozen_channel_flow_pct,100
morlaix_slice-1ghz,bench_random_channel_throughput_pct,77.4
morlaix_slice-1ghz,bench_throughput_pct,95.9
morlaix_slice-1ghz,cell_area_um2,4324.6
morlaix_slice-1ghz,core_area_um2,10362.8
morlaix_slice-1ghz,die_area_um2,10905.1
morlaix_slice-1ghz,excepted_endpoints,0
morlaix_slice-1ghz,exceptions,2
morlaix_slice-1ghz,hold_slack_ns,0.013527
morlaix_slice-1ghz,period_ns,1
morlaix_slice-1ghz,power_mw,52.5314
morlaix_slice-1ghz,setup_slack_ns,0.005183
morlaix_slice-1ghz,synth_cells,26506
morlaix_slice-1ghz,timed_endpoints,23318
morlaix_slice-1ghz,wire_length_um,212084
