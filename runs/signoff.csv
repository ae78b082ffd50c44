name,figure,value
sic_node,bench_macs,4
sic_node,bench_re_cycles,16
sic_node,cell_area_um2,6982.64
sic_node,core_area_um2,17360.7
sic_node,die_area_um2,17934.6
sic_node,excepted_endpoints,17714
sic_node,exceptions,20
sic_node,hold_slack_ns,0.000642
sic_node,max_delays_ns,0.8889
sic_node,period_ns,0.8889
sic_node,power_mw,44.6494
sic_node,setup_slack_ns,0.009632
sic_node,synth_cells,38520
sic_node,timed_endpoints,47803
sic_node,wire_length_um,263160
sic_top,bench_macs,4
sic_top,bench_re_cycles,16
sic_top,re_cycles_times_macs,64
sic_top,synth_cells,25624
