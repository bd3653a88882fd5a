name,figure,value
fqs,bench_activations_per_cycle,4
fqs,bench_dispatches_per_cycle,4
fqs,bench_empty_bucket_latency_cycles,11
fqs,cell_area_um2,4275.85
fqs,core_area_um2,118217
fqs,die_area_um2,119853
fqs,excepted_endpoints,4
fqs,exceptions,7
fqs,hold_slack_ns,0.000795
fqs,max_delays_ns,0.5
fqs,period_ns,1.176
fqs,power_mw,448.479
fqs,setup_slack_ns,0.014427
fqs,synth_cells,15730
fqs,timed_endpoints,23849
fqs,wire_length_um,687398
fqs_bank,bench_activations_per_cycle,4
fqs_bank,bench_dispatches_per_cycle,4
fqs_bank,bench_empty_bucket_latency_cycles,11
fqs_bank,cell_area_um2,3847.9
fqs_bank,core_area_um2,11922.9
fqs_bank,die_area_um2,12400.2
fqs_bank,excepted_endpoints,0
fqs_bank,exceptions,2
fqs_bank,hold_slack_ns,0.009278
fqs_bank,period_ns,1.176
fqs_bank,power_mw,54.3422
fqs_bank,setup_slack_ns,0.014228
fqs_bank,synth_cells,22367
fqs_bank,timed_endpoints,20350
fqs_bank,wire_length_um,222548
fqs_rev2,bench_activations_per_cycle,4
fqs_rev2,bench_dispatches_per_cycle,4
fqs_rev2,bench_empty_bucket_latency_cycles,11
fqs_rev2,cell_area_um2,4292.1
fqs_rev2,core_area_um2,114630
fqs_rev2,die_area_um2,116232
fqs_rev2,eco_changed_share,0.0040497
fqs_rev2,excepted_endpoints,4
fqs_rev2,exceptions,7
fqs_rev2,hold_slack_ns,0.006363
fqs_rev2,max_delays_ns,0.5
fqs_rev2,period_ns,1.176
fqs_rev2,power_mw,448.493
fqs_rev2,setup_slack_ns,0.026957
fqs_rev2,synth_cells,15730
fqs_rev2,timed_endpoints,23849
fqs_rev2,wire_length_um,679973
