name,figure,value
pukeko_agg,bench_cycles,16149
pukeko_agg,bench_flush_latency_cycles,13
pukeko_agg,bench_hot_per_kcycle,500
pukeko_agg,bench_split_per_kcycle,2000
pukeko_agg,bench_uniform_per_kcycle,1653
pukeko_agg,cell_area_um2,9529.68
pukeko_agg,core_area_um2,29886.7
pukeko_agg,die_area_um2,30641.3
pukeko_agg,excepted_endpoints,2
pukeko_agg,exceptions,5
pukeko_agg,hold_slack_ns,0.005771
pukeko_agg,max_delays_ns,1.25
pukeko_agg,own_power_mw,14.2507
pukeko_agg,period_ns,1.25
pukeko_agg,power_mw,79.126
pukeko_agg,setup_slack_ns,0.016791
pukeko_agg,synth_cells,64887
pukeko_agg,timed_endpoints,35871
pukeko_agg,wire_length_um,519337
pukeko_agg_quant,bench_cycles,16152
pukeko_agg_quant,bench_flush_latency_cycles,14
pukeko_agg_quant,bench_hot_per_kcycle,500
pukeko_agg_quant,bench_split_per_kcycle,2000
pukeko_agg_quant,bench_uniform_per_kcycle,1653
pukeko_agg_quant,cell_area_um2,9870.56
pukeko_agg_quant,cells_over_base_pct,3.51688
pukeko_agg_quant,core_area_um2,29886.7
pukeko_agg_quant,die_area_um2,30641.3
pukeko_agg_quant,excepted_endpoints,2
pukeko_agg_quant,exceptions,5
pukeko_agg_quant,hold_slack_ns,0.008782
pukeko_agg_quant,l_core_utilisation_pct,54.5377
pukeko_agg_quant,max_delays_ns,1.25
pukeko_agg_quant,own_power_mw,14.6205
pukeko_agg_quant,period_ns,1.25
pukeko_agg_quant,power_mw,79.4874
pukeko_agg_quant,setup_slack_ns,0.015458
pukeko_agg_quant,synth_cells,67169
pukeko_agg_quant,timed_endpoints,37559
pukeko_agg_quant,wire_length_um,548185
pukeko_agg_rehearsal,bench_cycles,16149
pukeko_agg_rehearsal,bench_flush_latency_cycles,13
pukeko_agg_rehearsal,bench_hot_per_kcycle,500
pukeko_agg_rehearsal,bench_split_per_kcycle,2000
pukeko_agg_rehearsal,bench_uniform_per_kcycle,1653
pukeko_agg_rehearsal,cell_area_um2,9642.28
pukeko_agg_rehearsal,core_area_um2,29886.7
pukeko_agg_rehearsal,die_area_um2,30641.3
pukeko_agg_rehearsal,excepted_endpoints,2
pukeko_agg_rehearsal,exceptions,5
pukeko_agg_rehearsal,fix_cells_added,0
pukeko_agg_rehearsal,fix_nets_rerouted,11
pukeko_agg_rehearsal,hold_slack_ns,0.000698
pukeko_agg_rehearsal,max_delays_ns,1.25
pukeko_agg_rehearsal,period_ns,1.25
pukeko_agg_rehearsal,power_mw,85.0531
pukeko_agg_rehearsal,setup_slack_ns,0.010253
pukeko_agg_rehearsal,synth_cells,69562
pukeko_agg_rehearsal,timed_endpoints,35873
pukeko_agg_rehearsal,wire_length_um,527874
