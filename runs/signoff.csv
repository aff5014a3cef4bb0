name,figure,value
tss,bench_bist_cycles,2806
tss,bench_fill_beats_per_cycle,1
tss,bench_first_read_latency_cycles,7
tss,bench_spill_beats_per_cycle,1
tss,cell_area_um2,6376.29
tss,core_area_um2,31249
tss,die_area_um2,32805
tss,excepted_endpoints,17580
tss,exceptions,16
tss,hold_slack_ns,0.01347
tss,max_delays_ns,11.25
tss,period_ns,1.25
tss,power_mw,26.6055
tss,setup_slack_ns,0.138101
tss,synth_cells,35071
tss,timed_endpoints,95293
tss,wire_length_um,348972
tss_900,bench_bist_cycles,2830
tss_900,bench_fill_beats_per_cycle,1
tss_900,bench_first_read_latency_cycles,7
tss_900,bench_spill_beats_per_cycle,1
tss_900,cell_area_um2,6522.8
tss_900,core_area_um2,31249
tss_900,die_area_um2,32805
tss_900,excepted_endpoints,17594
tss_900,exceptions,16
tss_900,hold_slack_ns,0.015286
tss_900,max_delays_ns,11.111
tss_900,period_ns,1.111
tss_900,power_mw,29.55
tss_900,setup_slack_ns,0.130903
tss_900,synth_cells,35618
tss_900,timed_endpoints,95290
tss_900,wire_length_um,347766
tss_900_b,bench_bist_cycles,2830
tss_900_b,bench_fill_beats_per_cycle,1
tss_900_b,bench_first_read_latency_cycles,7
tss_900_b,bench_spill_beats_per_cycle,1
tss_900_b,cell_area_um2,6580.36
tss_900_b,core_area_um2,31249
tss_900_b,die_area_um2,32805
tss_900_b,excepted_endpoints,17594
tss_900_b,exceptions,16
tss_900_b,hold_slack_ns,0.014283
tss_900_b,max_delays_ns,11.111
tss_900_b,period_ns,1.111
tss_900_b,power_mw,29.6435
tss_900_b,setup_slack_ns,0.116951
tss_900_b,synth_cells,35550
tss_900_b,timed_endpoints,95702
tss_900_b,wire_length_um,353792
tss_900_b1,bench_bist_cycles,2830
tss_900_b1,bench_fill_beats_per_cycle,1
tss_900_b1,bench_first_read_latency_cycles,7
tss_900_b1,bench_spill_beats_per_cycle,1
tss_900_b1,cell_area_um2,6580.36
tss_900_b1,core_area_um2,31249
tss_900_b1,die_area_um2,32805
tss_900_b1,excepted_endpoints,17610
tss_900_b1,exceptions,16
tss_900_b1,hold_slack_ns,0.013968
tss_900_b1,max_delays_ns,11.111
tss_900_b1,period_ns,1.111
tss_900_b1,power_mw,29.6445
tss_900_b1,setup_slack_ns,0.087074
tss_900_b1,synth_cells,35556
tss_900_b1,timed_endpoints,95750
tss_900_b1,wire_length_um,355448
tss_900_c,bench_bist_cycles,2830
tss_900_c,bench_fill_beats_per_cycle,1
tss_900_c,bench_first_read_latency_cycles,7
tss_900_c,bench_spill_beats_per_cycle,1
tss_900_c,cell_area_um2,6565.71
tss_900_c,core_area_um2,31249
tss_900_c,die_area_um2,32805
tss_900_c,excepted_endpoints,17614
tss_900_c,exceptions,16
tss_900_c,hold_slack_ns,0.014795
tss_900_c,max_delays_ns,11.111
tss_900_c,period_ns,1.111
tss_900_c,power_mw,29.6653
tss_900_c,setup_slack_ns,0.108707
tss_900_c,synth_cells,35162
tss_900_c,timed_endpoints,95723
tss_900_c,wire_length_um,355321
tss_900_w,bench_bist_cycles,2830
tss_900_w,bench_fill_beats_per_cycle,1
tss_900_w,bench_first_read_latency_cycles,7
tss_900_w,bench_spill_beats_per_cycle,1
tss_900_w,cell_area_um2,6506.91
tss_900_w,core_area_um2,31226.9
tss_900_w,die_area_um2,32782.8
tss_900_w,excepted_endpoints,17614
tss_900_w,exceptions,16
tss_900_w,hold_slack_ns,0.013028
tss_900_w,max_delays_ns,11.111
tss_900_w,period_ns,1.111
tss_900_w,power_mw,29.4004
tss_900_w,setup_slack_ns,0.113733
tss_900_w,synth_cells,35581
tss_900_w,timed_endpoints,95755
tss_900_w,wire_length_um,338791
tss_b,bench_bist_cycles,2806
tss_b,bench_fill_beats_per_cycle,1
tss_b,bench_first_read_latency_cycles,7
tss_b,bench_spill_beats_per_cycle,1
tss_b,cell_area_um2,6580.36
tss_b,core_area_um2,31249
tss_b,die_area_um2,32805
tss_b,excepted_endpoints,17594
tss_b,exceptions,16
tss_b,hold_slack_ns,0.014283
tss_b,max_delays_ns,11.25
tss_b,period_ns,1.25
tss_b,power_mw,26.5158
tss_b,setup_slack_ns,0.255951
tss_b,synth_cells,35550
tss_b,timed_endpoints,95702
tss_b,wire_length_um,353792
tss_b1,bench_bist_cycles,2806
tss_b1,bench_fill_beats_per_cycle,1
tss_b1,bench_first_read_latency_cycles,7
tss_b1,bench_spill_beats_per_cycle,1
tss_b1,cell_area_um2,6580.36
tss_b1,core_area_um2,31249
tss_b1,die_area_um2,32805
tss_b1,excepted_endpoints,17610
tss_b1,exceptions,16
tss_b1,hold_slack_ns,0.013968
tss_b1,max_delays_ns,11.25
tss_b1,period_ns,1.25
tss_b1,power_mw,26.5167
tss_b1,setup_slack_ns,0.226074
tss_b1,synth_cells,35556
tss_b1,timed_endpoints,95750
tss_b1,wire_length_um,355448
tss_c,bench_bist_cycles,2806
tss_c,bench_fill_beats_per_cycle,1
tss_c,bench_first_read_latency_cycles,7
tss_c,bench_spill_beats_per_cycle,1
tss_c,cell_area_um2,6565.71
tss_c,core_area_um2,31249
tss_c,die_area_um2,32805
tss_c,excepted_endpoints,17614
tss_c,exceptions,16
tss_c,hold_slack_ns,0.014795
tss_c,max_delays_ns,11.25
tss_c,period_ns,1.25
tss_c,power_mw,26.533
tss_c,setup_slack_ns,0.247707
tss_c,synth_cells,35162
tss_c,timed_endpoints,95723
tss_c,wire_length_um,355321
tss_eco1,bench_bist_cycles,2806
tss_eco1,bench_fill_beats_per_cycle,1
tss_eco1,bench_first_read_latency_cycles,7
tss_eco1,bench_spill_beats_per_cycle,1
tss_eco1,cell_area_um2,6376.46
tss_eco1,core_area_um2,31249
tss_eco1,die_area_um2,32805
tss_eco1,excepted_endpoints,17586
tss_eco1,exceptions,16
tss_eco1,hold_slack_ns,0.01347
tss_eco1,max_delays_ns,11.25
tss_eco1,period_ns,1.25
tss_eco1,power_mw,26.6056
tss_eco1,setup_slack_ns,0.1381
tss_eco1,synth_cells,35059
tss_eco1,timed_endpoints,95296
tss_eco1,wire_length_um,349047
tss_w,bench_bist_cycles,2806
tss_w,bench_fill_beats_per_cycle,1
tss_w,bench_first_read_latency_cycles,7
tss_w,bench_spill_beats_per_cycle,1
tss_w,cell_area_um2,6506.91
tss_w,core_area_um2,31226.9
tss_w,die_area_um2,32782.8
tss_w,excepted_endpoints,17614
tss_w,exceptions,16
tss_w,hold_slack_ns,0.013028
tss_w,max_delays_ns,11.25
tss_w,period_ns,1.25
tss_w,power_mw,26.2984
tss_w,setup_slack_ns,0.252733
tss_w,synth_cells,35581
tss_w,timed_endpoints,95755
tss_w,wire_length_um,338791
