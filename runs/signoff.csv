name,figure,value
feldspar_fti,bench_latency_cycles,10
feldspar_fti,bench_segment_cycles,512
feldspar_fti,cell_area_um2,3404.15
feldspar_fti,core_area_um2,14059.6
feldspar_fti,die_area_um2,15148.6
feldspar_fti,excepted_endpoints,1388
feldspar_fti,exceptions,18
feldspar_fti,hold_slack_ns,0.011915
feldspar_fti,max_delays_ns,10.941
feldspar_fti,period_ns,0.941
feldspar_fti,power_mw,61.6202
feldspar_fti,setup_slack_ns,0.061515
feldspar_fti,synth_cells,18011
feldspar_fti,timed_endpoints,18637
feldspar_fti,wire_length_um,142225
feldspar_fti_1500,bench_latency_cycles,11
feldspar_fti_1500,bench_segment_cycles,512
feldspar_fti_1500,cell_area_um2,3460.02
feldspar_fti_1500,core_area_um2,14059.6
feldspar_fti_1500,die_area_um2,15148.6
feldspar_fti_1500,excepted_endpoints,1394
feldspar_fti_1500,exceptions,18
feldspar_fti_1500,hold_slack_ns,0.01225
feldspar_fti_1500,max_delays_ns,10.666
feldspar_fti_1500,period_ns,0.666
feldspar_fti_1500,power_mw,86.3404
feldspar_fti_1500,setup_slack_ns,0.022187
feldspar_fti_1500,synth_cells,18348
feldspar_fti_1500,timed_endpoints,19057
feldspar_fti_1500,wire_length_um,141850
feldspar_fti_1500_eco3,bench_latency_cycles,11
feldspar_fti_1500_eco3,bench_segment_cycles,512
feldspar_fti_1500_eco3,cell_area_um2,3511.94
feldspar_fti_1500_eco3,core_area_um2,14059.6
feldspar_fti_1500_eco3,die_area_um2,15148.6
feldspar_fti_1500_eco3,excepted_endpoints,1470
feldspar_fti_1500_eco3,exceptions,18
feldspar_fti_1500_eco3,hold_slack_ns,0.011518
feldspar_fti_1500_eco3,max_delays_ns,10.666
feldspar_fti_1500_eco3,period_ns,0.666
feldspar_fti_1500_eco3,power_mw,86.4078
feldspar_fti_1500_eco3,setup_slack_ns,0.01937
feldspar_fti_1500_eco3,synth_cells,18469
feldspar_fti_1500_eco3,timed_endpoints,19305
feldspar_fti_1500_eco3,wire_length_um,146188
feldspar_fti_compact,bench_latency_cycles,10
feldspar_fti_compact,bench_segment_cycles,512
feldspar_fti_compact,cell_area_um2,3451.95
feldspar_fti_compact,core_area_um2,10951.1
feldspar_fti_compact,die_area_um2,11887.5
feldspar_fti_compact,excepted_endpoints,1456
feldspar_fti_compact,exceptions,18
feldspar_fti_compact,hold_slack_ns,0.012383
feldspar_fti_compact,max_delays_ns,10.941
feldspar_fti_compact,period_ns,0.941
feldspar_fti_compact,power_mw,61.7272
feldspar_fti_compact,setup_slack_ns,0.056552
feldspar_fti_compact,synth_cells,18163
feldspar_fti_compact,timed_endpoints,18833
feldspar_fti_compact,wire_length_um,148847
feldspar_fti_compact_base,bench_latency_cycles,10
feldspar_fti_compact_base,bench_segment_cycles,512
feldspar_fti_compact_base,cell_area_um2,3494.08
feldspar_fti_compact_base,core_area_um2,10951.1
feldspar_fti_compact_base,die_area_um2,11887.5
feldspar_fti_compact_base,excepted_endpoints,1456
feldspar_fti_compact_base,exceptions,18
feldspar_fti_compact_base,hold_slack_ns,0.012383
feldspar_fti_compact_base,max_delays_ns,10.941
feldspar_fti_compact_base,period_ns,0.941
feldspar_fti_compact_base,power_mw,61.7279
feldspar_fti_compact_base,setup_slack_ns,0.05652
feldspar_fti_compact_base,synth_cells,18163
feldspar_fti_compact_base,timed_endpoints,18833
feldspar_fti_compact_base,wire_length_um,149120
feldspar_fti_compact_eco2,bench_latency_cycles,10
feldspar_fti_compact_eco2,bench_segment_cycles,512
feldspar_fti_compact_eco2,cell_area_um2,3494.08
feldspar_fti_compact_eco2,core_area_um2,10951.1
feldspar_fti_compact_eco2,die_area_um2,11887.5
feldspar_fti_compact_eco2,excepted_endpoints,1456
feldspar_fti_compact_eco2,exceptions,18
feldspar_fti_compact_eco2,hold_slack_ns,0.012383
feldspar_fti_compact_eco2,max_delays_ns,10.941
feldspar_fti_compact_eco2,period_ns,0.941
feldspar_fti_compact_eco2,power_mw,61.7282
feldspar_fti_compact_eco2,setup_slack_ns,0.038238
feldspar_fti_compact_eco2,synth_cells,18135
feldspar_fti_compact_eco2,timed_endpoints,18833
feldspar_fti_compact_eco2,wire_length_um,149317
feldspar_fti_eco1,bench_latency_cycles,10
feldspar_fti_eco1,bench_segment_cycles,512
feldspar_fti_eco1,cell_area_um2,3452.5
feldspar_fti_eco1,core_area_um2,14059.6
feldspar_fti_eco1,die_area_um2,15148.6
feldspar_fti_eco1,excepted_endpoints,1464
feldspar_fti_eco1,exceptions,18
feldspar_fti_eco1,hold_slack_ns,0.010901
feldspar_fti_eco1,max_delays_ns,10.941
feldspar_fti_eco1,period_ns,0.941
feldspar_fti_eco1,power_mw,61.672
feldspar_fti_eco1,setup_slack_ns,0.061515
feldspar_fti_eco1,synth_cells,18165
feldspar_fti_eco1,timed_endpoints,18865
feldspar_fti_eco1,wire_length_um,147628
