name,figure,value
scrb_subch,bench_cycles,9683
scrb_subch,bench_read_gbps,32
scrb_subch,cell_area_um2,4008.11
scrb_subch,core_area_um2,10164.2
scrb_subch,die_area_um2,10604.4
scrb_subch,excepted_endpoints,16
scrb_subch,exceptions,4
scrb_subch,hold_slack_ns,0.005336
scrb_subch,multicycles,3
scrb_subch,period_ns,1
scrb_subch,power_mw,17.7909
scrb_subch,setup_slack_ns,0.058044
scrb_subch,synth_cells,18756
scrb_subch,timed_endpoints,40451
scrb_subch,wire_length_um,152651
scrb_subch_1100,bench_cycles,9683
scrb_subch_1100,bench_read_gbps,32
scrb_subch_1100,cell_area_um2,4008.11
scrb_subch_1100,core_area_um2,10164.2
scrb_subch_1100,die_area_um2,10604.4
scrb_subch_1100,excepted_endpoints,16
scrb_subch_1100,exceptions,4
scrb_subch_1100,hold_slack_ns,0.005336
scrb_subch_1100,multicycles,3
scrb_subch_1100,period_ns,0.909
scrb_subch_1100,power_mw,19.5156
scrb_subch_1100,read_throughput_gbps,35.2035
scrb_subch_1100,setup_slack_ns,0.022044
scrb_subch_1100,synth_cells,18756
scrb_subch_1100,timed_endpoints,40451
scrb_subch_1100,wire_length_um,152651
scrb_subch_1100_eco,bench_cycles,9683
scrb_subch_1100_eco,bench_read_gbps,32
scrb_subch_1100_eco,cell_area_um2,3940.84
scrb_subch_1100_eco,core_area_um2,10164.2
scrb_subch_1100_eco,die_area_um2,10604.4
scrb_subch_1100_eco,excepted_endpoints,16
scrb_subch_1100_eco,exceptions,4
scrb_subch_1100_eco,hold_slack_ns,0.006999
scrb_subch_1100_eco,multicycles,3
scrb_subch_1100_eco,period_ns,0.909
scrb_subch_1100_eco,power_mw,19.1749
scrb_subch_1100_eco,read_throughput_gbps,35.2035
scrb_subch_1100_eco,setup_slack_ns,0.025164
scrb_subch_1100_eco,synth_cells,18789
scrb_subch_1100_eco,timed_endpoints,40451
scrb_subch_1100_eco,wire_length_um,157383
scrb_subch_eco,bench_cycles,9683
scrb_subch_eco,bench_read_gbps,32
scrb_subch_eco,cell_area_um2,3940.84
scrb_subch_eco,core_area_um2,10164.2
scrb_subch_eco,die_area_um2,10604.4
scrb_subch_eco,excepted_endpoints,16
scrb_subch_eco,exceptions,4
scrb_subch_eco,hold_slack_ns,0.006999
scrb_subch_eco,multicycles,3
scrb_subch_eco,period_ns,1
scrb_subch_eco,power_mw,17.4807
scrb_subch_eco,setup_slack_ns,0.067307
scrb_subch_eco,synth_cells,18789
scrb_subch_eco,timed_endpoints,40451
scrb_subch_eco,wire_length_um,157383
scrb_top,bench_cycles,9683
scrb_top,bench_read_gbps,32
scrb_top,cell_area_um2,3328.64
scrb_top,core_area_um2,91154.2
scrb_top,die_area_um2,91518.8
scrb_top,excepted_endpoints,124
scrb_top,exceptions,15
scrb_top,hold_slack_ns,0.004416
scrb_top,max_delays_ns,1
scrb_top,multicycles,3
scrb_top,period_ns,1
scrb_top,power_mw,111.071
scrb_top,setup_slack_ns,0.117049
scrb_top,synth_cells,12236
scrb_top,timed_endpoints,45772
scrb_top,wire_length_um,264094
scrb_top_1100,bench_cycles,9683
scrb_top_1100,bench_read_gbps,32
scrb_top_1100,cell_area_um2,3328.64
scrb_top_1100,core_area_um2,91154.2
scrb_top_1100,die_area_um2,91518.8
scrb_top_1100,excepted_endpoints,124
scrb_top_1100,exceptions,15
scrb_top_1100,hold_slack_ns,0.004416
scrb_top_1100,max_delays_ns,0.909
scrb_top_1100,multicycles,3
scrb_top_1100,period_ns,0.909
scrb_top_1100,power_mw,121.845
scrb_top_1100,read_throughput_gbps,35.2035
scrb_top_1100,setup_slack_ns,0.026049
scrb_top_1100,synth_cells,12236
scrb_top_1100,timed_endpoints,45772
scrb_top_1100,wire_length_um,264094
scrb_top_1100_eco,bench_cycles,9683
scrb_top_1100_eco,bench_read_gbps,32
scrb_top_1100_eco,cell_area_um2,3287.66
scrb_top_1100_eco,core_area_um2,91154.2
scrb_top_1100_eco,die_area_um2,91518.8
scrb_top_1100_eco,excepted_endpoints,124
scrb_top_1100_eco,exceptions,15
scrb_top_1100_eco,hold_slack_ns,0.007441
scrb_top_1100_eco,max_delays_ns,0.909
scrb_top_1100_eco,multicycles,3
scrb_top_1100_eco,period_ns,0.909
scrb_top_1100_eco,power_mw,119.014
scrb_top_1100_eco,read_throughput_gbps,35.2035
scrb_top_1100_eco,setup_slack_ns,0.00721
scrb_top_1100_eco,synth_cells,12214
scrb_top_1100_eco,timed_endpoints,45744
scrb_top_1100_eco,wire_length_um,269478
scrb_top_eco,bench_cycles,9683
scrb_top_eco,bench_read_gbps,32
scrb_top_eco,cell_area_um2,3287.66
scrb_top_eco,core_area_um2,91154.2
scrb_top_eco,die_area_um2,91518.8
scrb_top_eco,excepted_endpoints,124
scrb_top_eco,exceptions,15
scrb_top_eco,hold_slack_ns,0.007441
scrb_top_eco,max_delays_ns,1
scrb_top_eco,multicycles,3
scrb_top_eco,period_ns,1
scrb_top_eco,power_mw,108.495
scrb_top_eco,setup_slack_ns,0.09821
scrb_top_eco,synth_cells,12214
scrb_top_eco,timed_endpoints,45744
scrb_top_eco,wire_length_um,269478
