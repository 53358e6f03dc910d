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
