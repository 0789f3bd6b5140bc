name,figure,value
tru,bench_cycles,191774
tru,bench_draws,20
tru,bench_hit_latency_cycles,13
tru,bench_least_quads_per_cycle,0.6667
tru,bench_quads_per_cycle,0.837
tru,cell_area_um2,10687.8
tru,core_area_um2,45351.4
tru,die_area_um2,46485.1
tru,die_aspect,1.5
tru,excepted_endpoints,2648
tru,exceptions,14
tru,hold_slack_ns,0.003291
tru,max_delays_ns,1.25
tru,period_ns,1.25
tru,power_mw,138.143
tru,setup_slack_ns,0.179055
tru,synth_cells,60032
tru,timed_endpoints,58864
tru,wire_length_um,762781
tru-1000,bench_cycles,191774
tru-1000,bench_draws,20
tru-1000,bench_hit_latency_cycles,13
tru-1000,bench_least_quads_per_cycle,0.6667
tru-1000,bench_quads_per_cycle,0.837
tru-1000,cell_area_um2,10773.1
tru-1000,core_area_um2,45351.4
tru-1000,die_area_um2,46485.1
tru-1000,die_aspect,1.5
tru-1000,excepted_endpoints,2648
tru-1000,exceptions,14
tru-1000,hold_slack_ns,0.000599
tru-1000,max_delays_ns,1
tru-1000,period_ns,1
tru-1000,power_mw,155.151
tru-1000,setup_slack_ns,0.008595
tru-1000,synth_cells,60194
tru-1000,timed_endpoints,58892
tru-1000,wire_length_um,759453
tru-1000-eco1,bench_cycles,9126
tru-1000-eco1,bench_hit_latency_cycles,13
tru-1000-eco1,bench_quads_per_cycle,0.8766
tru-1000-eco1,cell_area_um2,10690.4
tru-1000-eco1,core_area_um2,45351.4
tru-1000-eco1,die_area_um2,46485.1
tru-1000-eco1,die_aspect,1.5
tru-1000-eco1,excepted_endpoints,2648
tru-1000-eco1,exceptions,14
tru-1000-eco1,hold_slack_ns,0.006443
tru-1000-eco1,max_delays_ns,1
tru-1000-eco1,period_ns,1
tru-1000-eco1,power_mw,154.434
tru-1000-eco1,setup_slack_ns,0.005413
tru-1000-eco1,synth_cells,60167
tru-1000-eco1,timed_endpoints,58624
tru-1000-eco1,wire_length_um,728783
tru-eco1,bench_cycles,9126
tru-eco1,bench_hit_latency_cycles,13
tru-eco1,bench_quads_per_cycle,0.8766
tru-eco1,cell_area_um2,10630.6
tru-eco1,core_area_um2,45351.4
tru-eco1,die_area_um2,46485.1
tru-eco1,die_aspect,1.5
tru-eco1,excepted_endpoints,2648
tru-eco1,exceptions,14
tru-eco1,hold_slack_ns,0.003506
tru-eco1,max_delays_ns,1.25
tru-eco1,period_ns,1.25
tru-eco1,power_mw,138.15
tru-eco1,setup_slack_ns,0.156937
tru-eco1,synth_cells,60213
tru-eco1,timed_endpoints,58624
tru-eco1,wire_length_um,730141
