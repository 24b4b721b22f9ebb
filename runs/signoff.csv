name,figure,value
frydek_stm,bench_fill_duty0,0.175
frydek_stm,bench_fill_duty1,0.247
frydek_stm,bench_fill_duty2,0.25
frydek_stm,bench_fill_duty3,0.253
frydek_stm,bench_jump_stalls0,2764
frydek_stm,bench_jump_stalls1,7912
frydek_stm,bench_jump_stalls2,7912
frydek_stm,bench_jump_stalls3,7912
frydek_stm,bench_lanes,3
frydek_stm,bench_power_end_ns,485297
frydek_stm,bench_power_start_ns,85244.5
frydek_stm,bench_row_cycles,1707
frydek_stm,bench_tilted_row_cycles,1707
frydek_stm,cell_area_um2,1.44871e+06
frydek_stm,core_area_um2,1.45643e+07
frydek_stm,die_area_um2,1.47516e+07
frydek_stm,excepted_endpoints,232
frydek_stm,exceptions,6
frydek_stm,hold_slack_ns,0.117828
frydek_stm,max_delays_ns,7.8125
frydek_stm,period_ns,7.8125
frydek_stm,power_mw,368.216
frydek_stm,setup_slack_ns,0.338911
frydek_stm,synth_cells,63845
frydek_stm,throughput_ratio,1.0002
frydek_stm,timed_endpoints,70680
frydek_stm,wire_length_um,8.01474e+06
stm_slice,bench_fill_duty0,0.175
stm_slice,bench_fill_duty1,0.247
stm_slice,bench_fill_duty2,0.25
stm_slice,bench_fill_duty3,0.253
stm_slice,bench_jump_stalls0,2764
stm_slice,bench_jump_stalls1,7912
stm_slice,bench_jump_stalls2,7912
stm_slice,bench_jump_stalls3,7912
stm_slice,bench_lanes,3
stm_slice,bench_power_end_ns,485297
stm_slice,bench_power_start_ns,85244.5
stm_slice,bench_row_cycles,1707
stm_slice,bench_tilted_row_cycles,1707
stm_slice,cell_area_um2,1.64889e+06
stm_slice,core_area_um2,2.56882e+06
stm_slice,die_area_um2,2.575e+06
stm_slice,excepted_endpoints,0
stm_slice,exceptions,2
stm_slice,hold_slack_ns,0.128203
stm_slice,period_ns,7.8125
stm_slice,power_mw,84.4888
stm_slice,setup_slack_ns,0.459332
stm_slice,synth_cells,65190
stm_slice,timed_endpoints,86594
stm_slice,wire_length_um,5.75747e+06
