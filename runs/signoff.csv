name,figure,value
sic_node,bench_macs,4
sic_node,bench_re_cycles,16
sic_node,cell_area_um2,6658.1
sic_node,core_area_um2,17360.7
sic_node,die_area_um2,17934.6
sic_node,excepted_endpoints,17708
sic_node,exceptions,20
sic_node,hold_slack_ns,0.006044
sic_node,max_delays_ns,0.8889
sic_node,period_ns,0.8889
sic_node,power_mw,44.562
sic_node,setup_slack_ns,0.010027
sic_node,synth_cells,38592
sic_node,timed_endpoints,47787
sic_node,wire_length_um,264340
sic_top,bench_macs,4
sic_top,bench_re_cycles,16
sic_top,cell_area_um2,4972.07
sic_top,core_area_um2,120889
sic_top,die_area_um2,122615
sic_top,excepted_endpoints,138
sic_top,exceptions,15
sic_top,hold_slack_ns,-0.027742
sic_top,max_delays_ns,0.8889
sic_top,period_ns,0.8889
sic_top,power_mw,199.931
sic_top,re_cycles_times_macs,64
sic_top,setup_slack_ns,-0.003562
sic_top,synth_cells,25288
sic_top,timed_endpoints,24338
sic_top,wire_length_um,371686
