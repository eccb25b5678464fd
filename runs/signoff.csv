name,figure,value
tsa,bench_ack_latency_cycles,13
tsa,bench_hi_rx_beats_per_cycle,1
tsa,bench_hi_rx_cycles_per_packet,3
tsa,bench_hi_tx_beats_per_cycle,1
tsa,bench_lo_rx_beats_per_cycle,1
tsa,bench_lo_rx_cycles_per_packet,3
tsa,bench_lo_tx_beats_per_cycle,1
tsa,cell_area_um2,17961.3
tsa,core_area_um2,52874.8
tsa,die_area_um2,54900.6
tsa,excepted_endpoints,3668
tsa,exceptions,32
tsa,hold_slack_ns,0.010726
tsa,max_delays_ns,6
tsa,period_ns,1
tsa,power_mw,94.2316
tsa,setup_slack_ns,0.029213
tsa,synth_cells,83449
tsa,timed_endpoints,159265
tsa,wire_length_um,1.18864e+06
