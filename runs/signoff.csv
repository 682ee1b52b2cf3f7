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
grimma_op_900,bench_grants_per_1000_cycles,1000
grimma_op_900,bench_ops_per_1000_cycles,1000
grimma_op_900,bench_uncontended_latency_cycles,6
grimma_op_900,cell_area_um2,5775.11
grimma_op_900,core_area_um2,16053.4
grimma_op_900,die_area_um2,17199.3
grimma_op_900,excepted_endpoints,12254
grimma_op_900,exceptions,26
grimma_op_900,hold_slack_ns,0.005213
grimma_op_900,max_delays_ns,11.111
grimma_op_900,period_ns,1.111
grimma_op_900,power_mw,77.6945
grimma_op_900,setup_slack_ns,0.083289
grimma_op_900,synth_cells,32488
grimma_op_900,timed_endpoints,65310
grimma_op_900,wire_length_um,374847
grimma_op_revb,bench_grants_per_1000_cycles,1000
grimma_op_revb,bench_ops_per_1000_cycles,1000
grimma_op_revb,bench_uncontended_latency_cycles,6
grimma_op_revb,cell_area_um2,5986.5
grimma_op_revb,core_area_um2,16053.4
grimma_op_revb,die_area_um2,17199.3
grimma_op_revb,excepted_endpoints,12254
grimma_op_revb,exceptions,26
grimma_op_revb,hold_slack_ns,0.01255
grimma_op_revb,max_delays_ns,11.25
grimma_op_revb,period_ns,1.25
grimma_op_revb,power_mw,69.095
grimma_op_revb,setup_slack_ns,0.049213
grimma_op_revb,synth_cells,32451
grimma_op_revb,timed_endpoints,65310
grimma_op_revb,wire_length_um,367860
grimma_op_revb_clock_branch,bench_grants_per_1000_cycles,1000
grimma_op_revb_clock_branch,bench_ops_per_1000_cycles,1000
grimma_op_revb_clock_branch,bench_uncontended_latency_cycles,6
grimma_op_revb_clock_branch,cell_area_um2,5789.85
grimma_op_revb_clock_branch,core_area_um2,16053.4
grimma_op_revb_clock_branch,die_area_um2,17199.3
grimma_op_revb_clock_branch,excepted_endpoints,12254
grimma_op_revb_clock_branch,exceptions,26
grimma_op_revb_clock_branch,hold_slack_ns,0.002342
grimma_op_revb_clock_branch,max_delays_ns,11.25
grimma_op_revb_clock_branch,period_ns,1.25
grimma_op_revb_clock_branch,power_mw,68.8961
grimma_op_revb_clock_branch,setup_slack_ns,0.049119
grimma_op_revb_clock_branch,synth_cells,32451
grimma_op_revb_clock_branch,timed_endpoints,65310
grimma_op_revb_clock_branch,wire_length_um,366624
grimma_op_revb_recovery,bench_grants_per_1000_cycles,1000
grimma_op_revb_recovery,bench_ops_per_1000_cycles,1000
grimma_op_revb_recovery,bench_uncontended_latency_cycles,6
grimma_op_revb_recovery,cell_area_um2,5787.34
grimma_op_revb_recovery,core_area_um2,16053.4
grimma_op_revb_recovery,die_area_um2,17199.3
grimma_op_revb_recovery,excepted_endpoints,12254
grimma_op_revb_recovery,exceptions,26
grimma_op_revb_recovery,hold_slack_ns,0.00161
grimma_op_revb_recovery,max_delays_ns,11.25
grimma_op_revb_recovery,period_ns,1.25
grimma_op_revb_recovery,power_mw,68.8443
grimma_op_revb_recovery,setup_slack_ns,0.049116
grimma_op_revb_recovery,synth_cells,32451
grimma_op_revb_recovery,timed_endpoints,65310
grimma_op_revb_recovery,wire_length_um,366573
grimma_op_revb_spares,bench_grants_per_1000_cycles,1000
grimma_op_revb_spares,bench_ops_per_1000_cycles,1000
grimma_op_revb_spares,bench_uncontended_latency_cycles,6
grimma_op_revb_spares,cell_area_um2,5792.42
grimma_op_revb_spares,core_area_um2,16053.4
grimma_op_revb_spares,die_area_um2,17199.3
grimma_op_revb_spares,excepted_endpoints,12254
grimma_op_revb_spares,exceptions,26
grimma_op_revb_spares,hold_slack_ns,0.006578
grimma_op_revb_spares,max_delays_ns,11.25
grimma_op_revb_spares,period_ns,1.25
grimma_op_revb_spares,power_mw,69.1006
grimma_op_revb_spares,setup_slack_ns,0.095592
grimma_op_revb_spares,synth_cells,32451
grimma_op_revb_spares,timed_endpoints,65494
grimma_op_revb_spares,wire_length_um,371527
grimma_op_revc_metal,bench_grants_per_1000_cycles,1000
grimma_op_revc_metal,bench_ops_per_1000_cycles,1000
grimma_op_revc_metal,bench_uncontended_latency_cycles,6
grimma_op_revc_metal,cell_area_um2,5792.42
grimma_op_revc_metal,core_area_um2,16053.4
grimma_op_revc_metal,die_area_um2,17199.3
grimma_op_revc_metal,excepted_endpoints,12254
grimma_op_revc_metal,exceptions,26
grimma_op_revc_metal,hold_slack_ns,0.007425
grimma_op_revc_metal,max_delays_ns,11.25
grimma_op_revc_metal,period_ns,1.25
grimma_op_revc_metal,power_mw,69.1009
grimma_op_revc_metal,setup_slack_ns,0.095725
grimma_op_revc_metal,synth_cells,32514
grimma_op_revc_metal,timed_endpoints,65498
grimma_op_revc_metal,wire_length_um,372109
grimma_op_revc_tall,bench_grants_per_1000_cycles,1000
grimma_op_revc_tall,bench_ops_per_1000_cycles,1000
grimma_op_revc_tall,bench_uncontended_latency_cycles,6
grimma_op_revc_tall,cell_area_um2,5872.65
grimma_op_revc_tall,core_area_um2,16042.7
grimma_op_revc_tall,die_area_um2,17199.3
grimma_op_revc_tall,excepted_endpoints,12254
grimma_op_revc_tall,exceptions,26
grimma_op_revc_tall,hold_slack_ns,0.008814
grimma_op_revc_tall,max_delays_ns,11.25
grimma_op_revc_tall,period_ns,1.25
grimma_op_revc_tall,power_mw,69.1466
grimma_op_revc_tall,setup_slack_ns,0.102819
grimma_op_revc_tall,synth_cells,32514
grimma_op_revc_tall,timed_endpoints,65502
grimma_op_revc_tall,wire_length_um,372863
grimma_op_revd,bench_grants_per_1000_cycles,1000
grimma_op_revd,bench_ops_per_1000_cycles,1000
grimma_op_revd,bench_progress_free_wait_cycles,31
grimma_op_revd,bench_uncontended_latency_cycles,6
grimma_op_revd,cell_area_um2,5822.52
grimma_op_revd,core_area_um2,16053.4
grimma_op_revd,die_area_um2,17199.3
grimma_op_revd,excepted_endpoints,11778
grimma_op_revd,exceptions,26
grimma_op_revd,hold_slack_ns,0.008595
grimma_op_revd,max_delays_ns,11.25
grimma_op_revd,period_ns,1.25
grimma_op_revd,power_mw,69.2475
grimma_op_revd,setup_slack_ns,0.080987
grimma_op_revd,synth_cells,32272
grimma_op_revd,timed_endpoints,65454
grimma_op_revd,wire_length_um,380162
grimma_op_revd_tall,bench_grants_per_1000_cycles,1000
grimma_op_revd_tall,bench_ops_per_1000_cycles,1000
grimma_op_revd_tall,bench_progress_free_wait_cycles,31
grimma_op_revd_tall,bench_uncontended_latency_cycles,6
grimma_op_revd_tall,cell_area_um2,5884.27
grimma_op_revd_tall,core_area_um2,16042.7
grimma_op_revd_tall,die_area_um2,17199.3
grimma_op_revd_tall,excepted_endpoints,11778
grimma_op_revd_tall,exceptions,26
grimma_op_revd_tall,hold_slack_ns,0.01142
grimma_op_revd_tall,max_delays_ns,11.25
grimma_op_revd_tall,period_ns,1.25
grimma_op_revd_tall,power_mw,69.3367
grimma_op_revd_tall,setup_slack_ns,0.095321
grimma_op_revd_tall,synth_cells,32272
grimma_op_revd_tall,timed_endpoints,65454
grimma_op_revd_tall,wire_length_um,398238
