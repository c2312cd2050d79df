name,figure,value
nbt_coil_group,bench_frame_cycles,64
nbt_coil_group,bench_latency_cycles,65
nbt_coil_group,cell_area_um2,405332
nbt_coil_group,core_area_um2,1.30802e+06
nbt_coil_group,die_area_um2,1.35946e+06
nbt_coil_group,excepted_endpoints,0
nbt_coil_group,exceptions,4
nbt_coil_group,hold_slack_ns,0.08236
nbt_coil_group,period_ns,7.142
nbt_coil_group,power_mw,23.7565
nbt_coil_group,setup_slack_ns,0.623265
nbt_coil_group,synth_cells,22985
nbt_coil_group,timed_endpoints,15886
nbt_coil_group,wire_length_um,1.52498e+06
