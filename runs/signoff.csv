name,figure,value
binner,bench_cycles,8764
binner,bench_first_write_max,17
binner,bench_idle_end_ns,3605
binner,bench_idle_start_ns,1605
binner,bench_large_small_delay,143
binner,bench_six_bin_first_write_max,16
binner,bench_six_bin_rate,0.986
binner,bench_tiled_first_write_max,16
binner,bench_tiled_rate,1
binner,bench_vertex_rate,1
binner,cell_area_um2,6664.66
binner,core_area_um2,16068.2
binner,die_area_um2,16632.1
binner,excepted_endpoints,0
binner,exceptions,2
binner,hold_slack_ns,0.009557
binner,period_ns,1
binner,power_mw,58.5035
binner,setup_slack_ns,0.040106
binner,synth_cells,34710
binner,timed_endpoints,39340
binner,wire_length_um,263479
binner_1100,bench_cycles,8764
binner_1100,bench_first_write_max,17
binner_1100,bench_idle_end_ns,3280
binner_1100,bench_idle_start_ns,1460
binner_1100,bench_large_small_delay,143
binner_1100,bench_six_bin_first_write_max,16
binner_1100,bench_six_bin_rate,0.986
binner_1100,bench_tiled_first_write_max,16
binner_1100,bench_tiled_rate,1
binner_1100,bench_vertex_rate,1
binner_1100,cell_area_um2,6958.54
binner_1100,core_area_um2,16068.2
binner_1100,die_area_um2,16632.1
binner_1100,excepted_endpoints,0
binner_1100,exceptions,2
binner_1100,hold_slack_ns,0.008467
binner_1100,period_ns,0.909
binner_1100,power_mw,65.1009
binner_1100,setup_slack_ns,0.017825
binner_1100,synth_cells,36886
binner_1100,timed_endpoints,39470
binner_1100,wire_length_um,265339
binner_chunk_wait,bench_cycles,8764
binner_chunk_wait,bench_first_write_max,17
binner_chunk_wait,bench_idle_end_ns,3605
binner_chunk_wait,bench_idle_start_ns,1605
binner_chunk_wait,bench_large_small_delay,143
binner_chunk_wait,bench_six_bin_first_write_max,16
binner_chunk_wait,bench_six_bin_rate,0.986
binner_chunk_wait,bench_tiled_first_write_max,16
binner_chunk_wait,bench_tiled_rate,1
binner_chunk_wait,bench_vertex_rate,1
binner_chunk_wait,cell_area_um2,6696.21
binner_chunk_wait,core_area_um2,16068.2
binner_chunk_wait,die_area_um2,16632.1
binner_chunk_wait,excepted_endpoints,0
binner_chunk_wait,exceptions,2
binner_chunk_wait,hold_slack_ns,0.009557
binner_chunk_wait,period_ns,1
binner_chunk_wait,power_mw,58.5078
binner_chunk_wait,setup_slack_ns,0.037183
binner_chunk_wait,synth_cells,35587
binner_chunk_wait,timed_endpoints,39470
binner_chunk_wait,wire_length_um,266202
binner_compact,bench_cycles,8630
binner_compact,bench_first_write_max,17
binner_compact,bench_idle_end_ns,3605
binner_compact,bench_idle_start_ns,1605
binner_compact,bench_large_small_delay,143
binner_compact,bench_six_bin_first_write_max,16
binner_compact,bench_six_bin_rate,0.986
binner_compact,bench_tiled_first_write_max,16
binner_compact,bench_tiled_rate,1
binner_compact,bench_vertex_rate,1
binner_compact,cell_area_um2,6888.26
binner_compact,core_area_um2,14242
binner_compact,die_area_um2,14762.2
binner_compact,excepted_endpoints,0
binner_compact,exceptions,2
binner_compact,hold_slack_ns,0.009488
binner_compact,period_ns,1
binner_compact,power_mw,57.9918
binner_compact,setup_slack_ns,0.031916
binner_compact,synth_cells,35494
binner_compact,timed_endpoints,39524
binner_compact,wire_length_um,266693
binner_gated,bench_cycles,8764
binner_gated,bench_first_write_max,17
binner_gated,bench_idle_end_ns,3605
binner_gated,bench_idle_start_ns,1605
binner_gated,bench_large_small_delay,143
binner_gated,bench_six_bin_first_write_max,16
binner_gated,bench_six_bin_rate,0.986
binner_gated,bench_tiled_first_write_max,16
binner_gated,bench_tiled_rate,1
binner_gated,bench_vertex_rate,1
binner_gated,cell_area_um2,6844.52
binner_gated,core_area_um2,16068.2
binner_gated,die_area_um2,16632.1
binner_gated,excepted_endpoints,0
binner_gated,exceptions,2
binner_gated,hold_slack_ns,0.009894
binner_gated,period_ns,1
binner_gated,power_mw,57.9932
binner_gated,setup_slack_ns,0.030883
binner_gated,synth_cells,35642
binner_gated,timed_endpoints,39524
binner_gated,wire_length_um,272026
binner_low_power,bench_cycles,8764
binner_low_power,bench_first_write_max,17
binner_low_power,bench_idle_end_ns,3605
binner_low_power,bench_idle_start_ns,1605
binner_low_power,bench_large_small_delay,143
binner_low_power,bench_six_bin_first_write_max,16
binner_low_power,bench_six_bin_rate,0.986
binner_low_power,bench_tiled_first_write_max,16
binner_low_power,bench_tiled_rate,1
binner_low_power,bench_vertex_rate,1
binner_low_power,cell_area_um2,6714.13
binner_low_power,core_area_um2,16068.2
binner_low_power,die_area_um2,16632.1
binner_low_power,excepted_endpoints,0
binner_low_power,exceptions,2
binner_low_power,hold_slack_ns,0.008057
binner_low_power,period_ns,1
binner_low_power,power_mw,58.0654
binner_low_power,setup_slack_ns,0.030739
binner_low_power,synth_cells,35587
binner_low_power,timed_endpoints,39470
binner_low_power,wire_length_um,270638
binner_saturate,bench_cycles,8764
binner_saturate,bench_first_write_max,17
binner_saturate,bench_idle_end_ns,3605
binner_saturate,bench_idle_start_ns,1605
binner_saturate,bench_large_small_delay,143
binner_saturate,bench_six_bin_first_write_max,16
binner_saturate,bench_six_bin_rate,0.986
binner_saturate,bench_tiled_first_write_max,16
binner_saturate,bench_tiled_rate,1
binner_saturate,bench_vertex_rate,1
binner_saturate,cell_area_um2,6844.52
binner_saturate,core_area_um2,16068.2
binner_saturate,die_area_um2,16632.1
binner_saturate,excepted_endpoints,0
binner_saturate,exceptions,2
binner_saturate,hold_slack_ns,0.00989
binner_saturate,period_ns,1
binner_saturate,power_mw,57.9933
binner_saturate,setup_slack_ns,0.026717
binner_saturate,synth_cells,35618
binner_saturate,timed_endpoints,39524
binner_saturate,wire_length_um,272328
