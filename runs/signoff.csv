name,figure,value
nbt_coil_group,bench_frame_cycles,64
nbt_coil_group,bench_latency_cycles,63
nbt_coil_group,cell_area_um2,416207
nbt_coil_group,core_area_um2,1.30802e+06
nbt_coil_group,die_area_um2,1.35946e+06
nbt_coil_group,excepted_endpoints,0
nbt_coil_group,exceptions,4
nbt_coil_group,hold_slack_ns,0.131646
nbt_coil_group,period_ns,7.142
nbt_coil_group,power_mw,17.5416
nbt_coil_group,setup_slack_ns,0.299027
nbt_coil_group,synth_cells,22985
nbt_coil_group,timed_endpoints,15886
nbt_coil_group,wire_length_um,1.51282e+06
nbt_coil_group_g160,bench_frame_cycles,64
nbt_coil_group_g160,bench_latency_cycles,63
nbt_coil_group_g160,cell_area_um2,424472
nbt_coil_group_g160,core_area_um2,1.30802e+06
nbt_coil_group_g160,die_area_um2,1.35946e+06
nbt_coil_group_g160,excepted_endpoints,0
nbt_coil_group_g160,exceptions,4
nbt_coil_group_g160,hold_slack_ns,0.117305
nbt_coil_group_g160,period_ns,6.25
nbt_coil_group_g160,power_mw,19.3404
nbt_coil_group_g160,setup_slack_ns,0.43924
nbt_coil_group_g160,synth_cells,23552
nbt_coil_group_g160,timed_endpoints,15886
nbt_coil_group_g160,wire_length_um,1.53437e+06
nbt_coil_group_outline3,bench_frame_cycles,64
nbt_coil_group_outline3,bench_latency_cycles,63
nbt_coil_group_outline3,cell_area_um2,412524
nbt_coil_group_outline3,core_area_um2,1.30802e+06
nbt_coil_group_outline3,die_area_um2,1.35946e+06
nbt_coil_group_outline3,excepted_endpoints,0
nbt_coil_group_outline3,exceptions,4
nbt_coil_group_outline3,hold_slack_ns,0.135664
nbt_coil_group_outline3,period_ns,7.142
nbt_coil_group_outline3,power_mw,16.7248
nbt_coil_group_outline3,setup_slack_ns,0.618122
nbt_coil_group_outline3,synth_cells,22985
nbt_coil_group_outline3,timed_endpoints,15886
nbt_coil_group_outline3,wire_length_um,1.50186e+06
nbt_coil_group_outline4,bench_frame_cycles,64
nbt_coil_group_outline4,bench_latency_cycles,63
nbt_coil_group_outline4,cell_area_um2,421115
nbt_coil_group_outline4,core_area_um2,1.30802e+06
nbt_coil_group_outline4,die_area_um2,1.35946e+06
nbt_coil_group_outline4,excepted_endpoints,0
nbt_coil_group_outline4,exceptions,4
nbt_coil_group_outline4,hold_slack_ns,0.105487
nbt_coil_group_outline4,period_ns,7.142
nbt_coil_group_outline4,power_mw,16.8772
nbt_coil_group_outline4,setup_slack_ns,0.6054
nbt_coil_group_outline4,synth_cells,22985
nbt_coil_group_outline4,timed_endpoints,15886
nbt_coil_group_outline4,wire_length_um,1.50535e+06
nbt_top,bench_frame_cycles,64
nbt_top,bench_latency_cycles,65
nbt_top,cell_area_um2,652765
nbt_top,core_area_um2,1.95656e+06
nbt_top,die_area_um2,8.00704e+06
nbt_top,excepted_endpoints,10536
nbt_top,exceptions,6
nbt_top,hold_slack_ns,0.154958
nbt_top,max_delays_ns,47.142
nbt_top,period_ns,7.142
nbt_top,power_mw,99.5827
nbt_top,setup_slack_ns,0.588067
nbt_top,synth_cells,20758
nbt_top,timed_endpoints,32022
nbt_top,wire_length_um,4.53869e+06
nbt_top_eco1,bench_frame_cycles,64
nbt_top_eco1,bench_latency_cycles,65
nbt_top_eco1,cell_area_um2,652779
nbt_top_eco1,core_area_um2,1.95656e+06
nbt_top_eco1,die_area_um2,8.00704e+06
nbt_top_eco1,excepted_endpoints,10536
nbt_top_eco1,exceptions,6
nbt_top_eco1,hold_slack_ns,0.154954
nbt_top_eco1,max_delays_ns,47.142
nbt_top_eco1,period_ns,7.142
nbt_top_eco1,power_mw,99.5836
nbt_top_eco1,setup_slack_ns,0.588012
nbt_top_eco1,synth_cells,20674
nbt_top_eco1,timed_endpoints,32022
nbt_top_eco1,wire_length_um,4.53911e+06
nbt_top_eco2,bench_frame_cycles,64
nbt_top_eco2,bench_latency_cycles,65
nbt_top_eco2,cell_area_um2,655064
nbt_top_eco2,core_area_um2,1.95656e+06
nbt_top_eco2,die_area_um2,8.00704e+06
nbt_top_eco2,excepted_endpoints,10538
nbt_top_eco2,exceptions,6
nbt_top_eco2,hold_slack_ns,0.154347
nbt_top_eco2,max_delays_ns,47.142
nbt_top_eco2,period_ns,7.142
nbt_top_eco2,power_mw,98.1264
nbt_top_eco2,setup_slack_ns,0.594476
nbt_top_eco2,synth_cells,21247
nbt_top_eco2,timed_endpoints,32023
nbt_top_eco2,wire_length_um,4.56546e+06
nbt_top_g160,bench_frame_cycles,64
nbt_top_g160,bench_latency_cycles,65
nbt_top_g160,cell_area_um2,670936
nbt_top_g160,core_area_um2,1.95656e+06
nbt_top_g160,die_area_um2,8.00704e+06
nbt_top_g160,excepted_endpoints,10536
nbt_top_g160,exceptions,6
nbt_top_g160,hold_slack_ns,0.128357
nbt_top_g160,max_delays_ns,46.25
nbt_top_g160,period_ns,6.25
nbt_top_g160,power_mw,111.772
nbt_top_g160,setup_slack_ns,0.196946
nbt_top_g160,synth_cells,20822
nbt_top_g160,timed_endpoints,32022
nbt_top_g160,wire_length_um,4.75822e+06
nbt_top_g160strip8,bench_frame_cycles,64
nbt_top_g160strip8,bench_latency_cycles,65
nbt_top_g160strip8,cell_area_um2,669791
nbt_top_g160strip8,core_area_um2,1.95656e+06
nbt_top_g160strip8,die_area_um2,8.00704e+06
nbt_top_g160strip8,excepted_endpoints,10544
nbt_top_g160strip8,exceptions,6
nbt_top_g160strip8,hold_slack_ns,0.137446
nbt_top_g160strip8,max_delays_ns,46.25
nbt_top_g160strip8,period_ns,6.25
nbt_top_g160strip8,power_mw,111.239
nbt_top_g160strip8,setup_slack_ns,0.186053
nbt_top_g160strip8,synth_cells,20846
nbt_top_g160strip8,timed_endpoints,32032
nbt_top_g160strip8,wire_length_um,4.73502e+06
nbt_top_g160strip9,bench_frame_cycles,64
nbt_top_g160strip9,bench_latency_cycles,65
nbt_top_g160strip9,cell_area_um2,674837
nbt_top_g160strip9,core_area_um2,1.95656e+06
nbt_top_g160strip9,die_area_um2,8.00704e+06
nbt_top_g160strip9,excepted_endpoints,10544
nbt_top_g160strip9,exceptions,6
nbt_top_g160strip9,hold_slack_ns,0.137834
nbt_top_g160strip9,max_delays_ns,46.25
nbt_top_g160strip9,period_ns,6.25
nbt_top_g160strip9,power_mw,112.113
nbt_top_g160strip9,setup_slack_ns,0.173098
nbt_top_g160strip9,synth_cells,20868
nbt_top_g160strip9,timed_endpoints,32032
nbt_top_g160strip9,wire_length_um,4.74548e+06
nbt_top_strip6,bench_frame_cycles,64
nbt_top_strip6,bench_latency_cycles,65
nbt_top_strip6,cell_area_um2,636276
nbt_top_strip6,core_area_um2,1.95656e+06
nbt_top_strip6,die_area_um2,8.00704e+06
nbt_top_strip6,excepted_endpoints,10536
nbt_top_strip6,exceptions,6
nbt_top_strip6,hold_slack_ns,0.139917
nbt_top_strip6,max_delays_ns,47.142
nbt_top_strip6,period_ns,7.142
nbt_top_strip6,power_mw,96.5006
nbt_top_strip6,setup_slack_ns,0.502954
nbt_top_strip6,synth_cells,20712
nbt_top_strip6,timed_endpoints,32022
nbt_top_strip6,wire_length_um,4.52368e+06
nbt_top_strip7,bench_frame_cycles,64
nbt_top_strip7,bench_latency_cycles,65
nbt_top_strip7,cell_area_um2,655064
nbt_top_strip7,core_area_um2,1.95656e+06
nbt_top_strip7,die_area_um2,8.00704e+06
nbt_top_strip7,excepted_endpoints,10536
nbt_top_strip7,exceptions,6
nbt_top_strip7,hold_slack_ns,0.154392
nbt_top_strip7,max_delays_ns,47.142
nbt_top_strip7,period_ns,7.142
nbt_top_strip7,power_mw,98.1246
nbt_top_strip7,setup_slack_ns,0.594476
nbt_top_strip7,synth_cells,20624
nbt_top_strip7,timed_endpoints,32022
nbt_top_strip7,wire_length_um,4.56022e+06
nbt_top_strip8,bench_frame_cycles,64
nbt_top_strip8,bench_latency_cycles,65
nbt_top_strip8,cell_area_um2,657970
nbt_top_strip8,core_area_um2,1.95656e+06
nbt_top_strip8,die_area_um2,8.00704e+06
nbt_top_strip8,excepted_endpoints,10544
nbt_top_strip8,exceptions,6
nbt_top_strip8,hold_slack_ns,0.154772
nbt_top_strip8,max_delays_ns,47.142
nbt_top_strip8,period_ns,7.142
nbt_top_strip8,power_mw,97.4079
nbt_top_strip8,setup_slack_ns,0.438701
nbt_top_strip8,synth_cells,20727
nbt_top_strip8,timed_endpoints,32032
nbt_top_strip8,wire_length_um,4.59745e+06
nbt_top_strip9,bench_frame_cycles,64
nbt_top_strip9,bench_latency_cycles,65
nbt_top_strip9,cell_area_um2,657023
nbt_top_strip9,core_area_um2,1.95656e+06
nbt_top_strip9,die_area_um2,8.00704e+06
nbt_top_strip9,excepted_endpoints,10544
nbt_top_strip9,exceptions,6
nbt_top_strip9,hold_slack_ns,0.149505
nbt_top_strip9,max_delays_ns,47.142
nbt_top_strip9,period_ns,7.142
nbt_top_strip9,power_mw,97.7576
nbt_top_strip9,setup_slack_ns,0.540527
nbt_top_strip9,synth_cells,20727
nbt_top_strip9,timed_endpoints,32032
nbt_top_strip9,wire_length_um,4.61901e+06
