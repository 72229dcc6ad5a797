name,figure,value
odtu_slice,bench_cycles,49917
odtu_slice,bench_slot_words_per_cycle,2
odtu_slice,cell_area_um2,11423
odtu_slice,core_area_um2,23292.3
odtu_slice,die_area_um2,24147.4
odtu_slice,excepted_endpoints,24368
odtu_slice,exceptions,11
odtu_slice,hold_slack_ns,0.006904
odtu_slice,max_delays_ns,0.941
odtu_slice,period_ns,0.941
odtu_slice,power_mw,101.156
odtu_slice,setup_slack_ns,0.040055
odtu_slice,synth_cells,62063
odtu_slice,timed_endpoints,60790
odtu_slice,wire_length_um,613074
odtu_slice_eco1,bench_cycles,82520
odtu_slice_eco1,bench_slot_words_per_cycle,2
odtu_slice_eco1,cell_area_um2,10999
odtu_slice_eco1,core_area_um2,23292.3
odtu_slice_eco1,die_area_um2,24147.4
odtu_slice_eco1,excepted_endpoints,22960
odtu_slice_eco1,exceptions,11
odtu_slice_eco1,hold_slack_ns,0.009635
odtu_slice_eco1,max_delays_ns,0.941
odtu_slice_eco1,period_ns,0.941
odtu_slice_eco1,power_mw,101.365
odtu_slice_eco1,setup_slack_ns,0.032618
odtu_slice_eco1,synth_cells,59975
odtu_slice_eco1,timed_endpoints,58048
odtu_slice_eco1,wire_length_um,586915
odtu_slice_n40,bench_cycles,49917
odtu_slice_n40,bench_slot_words_per_cycle,2
odtu_slice_n40,cell_area_um2,13053.2
odtu_slice_n40,core_area_um2,26413.5
odtu_slice_n40,die_area_um2,27323.6
odtu_slice_n40,excepted_endpoints,27396
odtu_slice_n40,exceptions,11
odtu_slice_n40,hold_slack_ns,0.009727
odtu_slice_n40,max_delays_ns,0.941
odtu_slice_n40,period_ns,0.941
odtu_slice_n40,power_mw,104.225
odtu_slice_n40,setup_slack_ns,0.043563
odtu_slice_n40,synth_cells,71514
odtu_slice_n40,timed_endpoints,68162
odtu_slice_n40,wire_length_um,714150
