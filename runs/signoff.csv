name,figure,value
trc,bench_op_cycles,16
trc,bench_read_latency,6
trc,cell_area_um2,20575.4
trc,core_area_um2,73867.1
trc,die_area_um2,76284.2
trc,hold_slack_ns,0.004946
trc,period_ns,0.9
trc,power_mw,252.687
trc,setup_slack_ns,0.014096
trc,synth_cells,88327
trc,wire_length_um,2.28995e+06
