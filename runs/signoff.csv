name,figure,value
sic_node,bench_macs,4
sic_node,bench_re_cycles,16
sic_node,cell_area_um2,6730.51
sic_node,core_area_um2,17360.7
sic_node,die_area_um2,17934.6
sic_node,excepted_endpoints,17718
sic_node,exceptions,20
sic_node,hold_slack_ns,0.00611
sic_node,max_delays_ns,0.8889
sic_node,period_ns,0.8889
sic_node,power_mw,44.5876
sic_node,setup_slack_ns,0.012013
sic_node,synth_cells,38441
sic_node,timed_endpoints,47803
sic_node,wire_length_um,264273
sic_top,bench_macs,4
sic_top,bench_re_cycles,16
sic_top,cell_area_um2,5090.17
sic_top,core_area_um2,120889
sic_top,die_area_um2,122615
sic_top,excepted_endpoints,290
sic_top,exceptions,19
sic_top,hold_slack_ns,0.00804
sic_top,max_delays_ns,0.8889
sic_top,period_ns,0.8889
sic_top,power_mw,200.968
sic_top,re_cycles_times_macs,64
sic_top,setup_slack_ns,0.00958
sic_top,synth_cells,25330
sic_top,timed_endpoints,31446
sic_top,wire_length_um,376149
sic_top-eco,bench_macs,4
sic_top-eco,bench_re_cycles,16
sic_top-eco,cell_area_um2,5066.51
sic_top-eco,core_area_um2,120889
sic_top-eco,die_area_um2,122615
sic_top-eco,excepted_endpoints,290
sic_top-eco,exceptions,19
sic_top-eco,hold_slack_ns,0.007206
sic_top-eco,max_delays_ns,0.8889
sic_top-eco,period_ns,0.8889
sic_top-eco,power_mw,200.794
sic_top-eco,re_cycles_times_macs,64
sic_top-eco,setup_slack_ns,0
sic_top-eco,synth_cells,25315
sic_top-eco,timed_endpoints,31338
sic_top-eco,wire_length_um,374236
