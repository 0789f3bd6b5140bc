name,figure,value
tru,bench_cycles,9126
tru,bench_hit_latency_cycles,13
tru,bench_quads_per_cycle,0.8766
tru,cell_area_um2,10624.8
tru,core_area_um2,45351.4
tru,die_area_um2,46485.1
tru,die_aspect,1.5
tru,excepted_endpoints,2636
tru,exceptions,14
tru,hold_slack_ns,0.003587
tru,max_delays_ns,1.25
tru,period_ns,1.25
tru,power_mw,138.14
tru,setup_slack_ns,0.163483
tru,synth_cells,60089
tru,timed_endpoints,58596
tru,wire_length_um,728088
tru-1000,bench_cycles,9126
tru-1000,bench_hit_latency_cycles,13
tru-1000,bench_quads_per_cycle,0.8766
tru-1000,cell_area_um2,10681.2
tru-1000,core_area_um2,45351.4
tru-1000,die_area_um2,46485.1
tru-1000,die_aspect,1.5
tru-1000,excepted_endpoints,2636
tru-1000,exceptions,14
tru-1000,hold_slack_ns,0.005354
tru-1000,max_delays_ns,1
tru-1000,period_ns,1
tru-1000,power_mw,154.424
tru-1000,setup_slack_ns,0.00629
tru-1000,synth_cells,60313
tru-1000,timed_endpoints,58596
tru-1000,wire_length_um,726388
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
