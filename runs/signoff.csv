name,figure,value
grimma_op,bench_grants_per_1000_cycles,1000
grimma_op,bench_ops_per_1000_cycles,1000
grimma_op,bench_uncontended_latency_cycles,6
grimma_op,cell_area_um2,5983.76
grimma_op,core_area_um2,16053.4
grimma_op,die_area_um2,17199.3
grimma_op,excepted_endpoints,12244
grimma_op,exceptions,26
grimma_op,hold_slack_ns,0.01255
grimma_op,max_delays_ns,11.25
grimma_op,period_ns,1.25
grimma_op,power_mw,69.0932
grimma_op,setup_slack_ns,0.04921
grimma_op,synth_cells,32343
grimma_op,timed_endpoints,65294
grimma_op,wire_length_um,367633
