name,figure,value
tss,bench_bist_cycles,2806
tss,bench_fill_beats_per_cycle,1
tss,bench_first_read_latency_cycles,7
tss,bench_spill_beats_per_cycle,1
tss,cell_area_um2,6362.58
tss,core_area_um2,32108.7
tss,die_area_um2,33685.6
tss,excepted_endpoints,17366
tss,exceptions,16
tss,hold_slack_ns,0.009985
tss,max_delays_ns,11.25
tss,period_ns,1.25
tss,power_mw,26.4639
tss,setup_slack_ns,0.171736
tss,synth_cells,35055
tss,timed_endpoints,95050
tss,wire_length_um,347522
