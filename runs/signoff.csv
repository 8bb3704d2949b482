name,figure,value
trc,bench_op_cycles,16
trc,bench_read_latency,6
trc,cell_area_um2,19615.1
trc,core_area_um2,73843.3
trc,die_area_um2,76259.8
trc,excepted_endpoints,628
trc,exceptions,14
trc,hold_slack_ns,0.010454
trc,max_delays_ns,0.9
trc,period_ns,0.9
trc,power_mw,243.459
trc,setup_slack_ns,0.004119
trc,synth_cells,89784
trc,timed_endpoints,108018
trc,wire_length_um,2.2599e+06
