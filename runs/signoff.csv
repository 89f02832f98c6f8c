name,figure,value
scrb_subch,bench_cycles,9683
scrb_subch,bench_read_gbps,32
scrb_subch,cell_area_um2,3797.03
scrb_subch,core_area_um2,10164.2
scrb_subch,die_area_um2,10604.4
scrb_subch,excepted_endpoints,16
scrb_subch,exceptions,4
scrb_subch,hold_slack_ns,0.00607
scrb_subch,multicycles,3
scrb_subch,period_ns,1
scrb_subch,power_mw,22.2988
scrb_subch,setup_slack_ns,0.024536
scrb_subch,synth_cells,18441
scrb_subch,timed_endpoints,40271
scrb_subch,wire_length_um,155430
scrb_top,bench_cycles,9683
scrb_top,bench_read_gbps,32
scrb_top,cell_area_um2,3031.75
scrb_top,core_area_um2,91154.2
scrb_top,die_area_um2,91518.8
scrb_top,excepted_endpoints,120
scrb_top,exceptions,13
scrb_top,hold_slack_ns,0.005529
scrb_top,max_delays_ns,1
scrb_top,multicycles,3
scrb_top,period_ns,1
scrb_top,power_mw,137.323
scrb_top,setup_slack_ns,0.046092
scrb_top,synth_cells,10379
scrb_top,timed_endpoints,45422
scrb_top,wire_length_um,262604
scrb_top_eco,bench_cycles,9683
scrb_top_eco,bench_read_gbps,32
scrb_top_eco,cell_area_um2,3049.65
scrb_top_eco,core_area_um2,91154.2
scrb_top_eco,die_area_um2,91518.8
scrb_top_eco,excepted_endpoints,120
scrb_top_eco,exceptions,13
scrb_top_eco,hold_slack_ns,0.005314
scrb_top_eco,max_delays_ns,1
scrb_top_eco,multicycles,3
scrb_top_eco,period_ns,1
scrb_top_eco,power_mw,137.361
scrb_top_eco,setup_slack_ns,0.041066
scrb_top_eco,synth_cells,10419
scrb_top_eco,timed_endpoints,45513
scrb_top_eco,wire_length_um,266051
