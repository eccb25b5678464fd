name,figure,value
tsa,bench_ack_latency_cycles,12
tsa,bench_hi_rx_beats_per_cycle,1
tsa,bench_hi_rx_cycles_per_packet,3
tsa,bench_hi_tx_beats_per_cycle,1
tsa,bench_lo_rx_beats_per_cycle,1
tsa,bench_lo_rx_cycles_per_packet,3
tsa,bench_lo_tx_beats_per_cycle,1
tsa,cell_area_um2,17450.6
tsa,core_area_um2,54256.6
tsa,die_area_um2,56308.3
tsa,excepted_endpoints,3674
tsa,exceptions,36
tsa,hold_slack_ns,0.006966
tsa,max_delays_ns,6
tsa,period_ns,1
tsa,power_mw,89.8022
tsa,setup_slack_ns,0.049851
tsa,synth_cells,82215
tsa,timed_endpoints,173045
tsa,wire_length_um,1.23674e+06
