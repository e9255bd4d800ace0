name,figure,value
sfb_part,bench_events_per_ns,4.802
sfb_part,bench_latency_cycles,12
sfb_part,cell_area_um2,4341.79
sfb_part,core_area_um2,12126.8
sfb_part,die_area_um2,12664.3
sfb_part,excepted_endpoints,0
sfb_part,exceptions,2
sfb_part,hold_slack_ns,0.01116
sfb_part,period_ns,0.833
sfb_part,power_mw,36.5545
sfb_part,setup_slack_ns,0.02086
sfb_part,synth_cells,27668
sfb_part,timed_endpoints,18498
sfb_part,wire_length_um,196121
sfb_part_eco,bench_events_per_ns,4.802
sfb_part_eco,bench_latency_cycles,12
sfb_part_eco,cell_area_um2,4919.6
sfb_part_eco,core_area_um2,12126.8
sfb_part_eco,die_area_um2,12664.3
sfb_part_eco,excepted_endpoints,0
sfb_part_eco,exceptions,2
sfb_part_eco,hold_slack_ns,0.008848
sfb_part_eco,period_ns,0.833
sfb_part_eco,power_mw,38.7796
sfb_part_eco,setup_slack_ns,0.012133
sfb_part_eco,synth_cells,30297
sfb_part_eco,timed_endpoints,21434
sfb_part_eco,wire_length_um,254828
sfb_part_g1333,bench_events_per_ns,5.333
sfb_part_g1333,bench_latency_cycles,12
sfb_part_g1333,cell_area_um2,4778.58
sfb_part_g1333,core_area_um2,12126.8
sfb_part_g1333,die_area_um2,12664.3
sfb_part_g1333,excepted_endpoints,0
sfb_part_g1333,exceptions,2
sfb_part_g1333,hold_slack_ns,0.006959
sfb_part_g1333,period_ns,0.75
sfb_part_g1333,power_mw,41.932
sfb_part_g1333,setup_slack_ns,0.021651
sfb_part_g1333,synth_cells,30181
sfb_part_g1333,timed_endpoints,21034
sfb_part_g1333,wire_length_um,218500
sfb_top,bench_events_per_ns,4.802
sfb_top,bench_latency_cycles,12
sfb_top,cell_area_um2,2143.96
sfb_top,core_area_um2,55098.9
sfb_top,die_area_um2,56239.1
sfb_top,excepted_endpoints,348
sfb_top,exceptions,14
sfb_top,hold_slack_ns,0.015976
sfb_top,max_delays_ns,0.833
sfb_top,period_ns,0.833
sfb_top,power_mw,154.016
sfb_top,setup_slack_ns,0.013477
sfb_top,synth_cells,10452
sfb_top,timed_endpoints,10272
sfb_top,wire_length_um,160950
sfb_top_eco,bench_events_per_ns,4.802
sfb_top_eco,bench_latency_cycles,12
sfb_top_eco,cell_area_um2,2143.96
sfb_top_eco,core_area_um2,55098.9
sfb_top_eco,die_area_um2,56239.1
sfb_top_eco,excepted_endpoints,348
sfb_top_eco,exceptions,14
sfb_top_eco,hold_slack_ns,0.015976
sfb_top_eco,max_delays_ns,0.833
sfb_top_eco,period_ns,0.833
sfb_top_eco,power_mw,162.923
sfb_top_eco,setup_slack_ns,0.017954
sfb_top_eco,synth_cells,10452
sfb_top_eco,timed_endpoints,10272
sfb_top_eco,wire_length_um,160950
