name,figure,value
c3d_tile,bench_frame_cycles,16074
c3d_tile,bench_lanes,16
c3d_tile,bench_power_from_ns,3370
c3d_tile,bench_power_to_ns,67049
c3d_tile,cell_area_um2,3218.3
c3d_tile,core_area_um2,11869.3
c3d_tile,die_area_um2,12106.1
c3d_tile,excepted_endpoints,0
c3d_tile,exceptions,2
c3d_tile,hold_slack_ns,0.008225
c3d_tile,period_ns,1
c3d_tile,power_mw,45.7833
c3d_tile,setup_slack_ns,0.03191
c3d_tile,synth_cells,16746
c3d_tile,timed_endpoints,17856
c3d_tile,wire_length_um,115733
c3d_tile_1_2_idle,power_mw,42.3213
c3d_tile_2_0,bench_frame_cycles,16074
c3d_tile_2_0,bench_lanes,16
c3d_tile_2_0,bench_power_from_ns,3370
c3d_tile_2_0,bench_power_to_ns,67049
c3d_tile_2_0,cell_area_um2,3270.53
c3d_tile_2_0,core_area_um2,11869.3
c3d_tile_2_0,die_area_um2,12106.1
c3d_tile_2_0,excepted_endpoints,0
c3d_tile_2_0,exceptions,2
c3d_tile_2_0,hold_slack_ns,0.010397
c3d_tile_2_0,period_ns,1
c3d_tile_2_0,power_less_macros_mw,8.16567
c3d_tile_2_0,power_less_sram_estimate_mw,20.1282
c3d_tile_2_0,power_mw,35.1282
c3d_tile_2_0,setup_slack_ns,0.033684
c3d_tile_2_0,synth_cells,17059
c3d_tile_2_0,timed_endpoints,17902
c3d_tile_2_0,wire_length_um,121531
c3d_tile_2_0_idle,power_mw,15.8258
c3d_tile_3_0,bench_frame_cycles,16074
c3d_tile_3_0,bench_lanes,16
c3d_tile_3_0,bench_power_from_ns,3151
c3d_tile_3_0,bench_power_to_ns,56259
c3d_tile_3_0,cell_area_um2,3354.62
c3d_tile_3_0,core_area_um2,11869.3
c3d_tile_3_0,die_area_um2,12106.1
c3d_tile_3_0,excepted_endpoints,0
c3d_tile_3_0,exceptions,2
c3d_tile_3_0,hold_slack_ns,0.008844
c3d_tile_3_0,period_ns,0.833
c3d_tile_3_0,power_less_sram_estimate_mw,24.0453
c3d_tile_3_0,power_mw,39.0453
c3d_tile_3_0,setup_slack_ns,0.022283
c3d_tile_3_0,synth_cells,17454
c3d_tile_3_0,timed_endpoints,17902
c3d_tile_3_0,wire_length_um,122168
c3d_tile_3_0_idle,power_mw,15.8466
c3d_tile_eco,bench_frame_cycles,16074
c3d_tile_eco,bench_lanes,16
c3d_tile_eco,bench_power_from_ns,3370
c3d_tile_eco,bench_power_to_ns,67049
c3d_tile_eco,cell_area_um2,3232.72
c3d_tile_eco,core_area_um2,11869.3
c3d_tile_eco,die_area_um2,12106.1
c3d_tile_eco,excepted_endpoints,0
c3d_tile_eco,exceptions,2
c3d_tile_eco,hold_slack_ns,0.00816
c3d_tile_eco,period_ns,1
c3d_tile_eco,power_mw,45.8088
c3d_tile_eco,setup_slack_ns,0.031903
c3d_tile_eco,synth_cells,16699
c3d_tile_eco,timed_endpoints,17856
c3d_tile_eco,wire_length_um,117541
c3d_tile_l8,bench_frame_cycles,31751
c3d_tile_l8,bench_lanes,8
c3d_tile_l8,bench_power_from_ns,3370
c3d_tile_l8,bench_power_to_ns,129757
c3d_tile_l8,cell_area_um2,2435.97
c3d_tile_l8,core_area_um2,10329.6
c3d_tile_l8,die_area_um2,10550.6
c3d_tile_l8,excepted_endpoints,0
c3d_tile_l8,exceptions,2
c3d_tile_l8,hold_slack_ns,0.010561
c3d_tile_l8,period_ns,1
c3d_tile_l8,power_less_sram_estimate_mw,12.577
c3d_tile_l8,power_mw,27.577
c3d_tile_l8,setup_slack_ns,0.043333
c3d_tile_l8,synth_cells,12455
c3d_tile_l8,timed_endpoints,13998
c3d_tile_l8,wire_length_um,94017.2
c3d_tile_l8_idle,power_mw,15.8399
c3d_tile_spare,bench_frame_cycles,16074
c3d_tile_spare,bench_lanes,16
c3d_tile_spare,bench_power_from_ns,3370
c3d_tile_spare,bench_power_to_ns,67049
c3d_tile_spare,cell_area_um2,3271.91
c3d_tile_spare,core_area_um2,11869.3
c3d_tile_spare,die_area_um2,12106.1
c3d_tile_spare,excepted_endpoints,0
c3d_tile_spare,exceptions,2
c3d_tile_spare,hold_slack_ns,0.00816
c3d_tile_spare,period_ns,1
c3d_tile_spare,power_mw,45.809
c3d_tile_spare,setup_slack_ns,0.031903
c3d_tile_spare,synth_cells,16699
c3d_tile_spare,timed_endpoints,17856
c3d_tile_spare,wire_length_um,117714
c3d_tile_trial,bench_frame_cycles,16074
c3d_tile_trial,bench_lanes,16
c3d_tile_trial,bench_power_from_ns,3370
c3d_tile_trial,bench_power_to_ns,67049
c3d_tile_trial,cell_area_um2,3271.91
c3d_tile_trial,core_area_um2,11869.3
c3d_tile_trial,die_area_um2,12106.1
c3d_tile_trial,excepted_endpoints,0
c3d_tile_trial,exceptions,2
c3d_tile_trial,hold_slack_ns,0.00816
c3d_tile_trial,period_ns,1
c3d_tile_trial,power_mw,45.8105
c3d_tile_trial,setup_slack_ns,0.031903
c3d_tile_trial,synth_cells,16854
c3d_tile_trial,timed_endpoints,17858
c3d_tile_trial,wire_length_um,117743
c3d_top,bench_frame_cycles,16074
c3d_top,bench_lanes,16
c3d_top,bench_power_from_ns,3370
c3d_top,bench_power_to_ns,67049
c3d_top,cell_area_um2,2028.84
c3d_top,core_area_um2,128883
c3d_top,die_area_um2,131992
c3d_top,excepted_endpoints,120
c3d_top,exceptions,10
c3d_top,frame_cycles_at_16_lanes,16074
c3d_top,hold_slack_ns,0.008978
c3d_top,max_delays_ns,1
c3d_top,period_ns,1
c3d_top,power_mw,370.832
c3d_top,setup_slack_ns,0.118649
c3d_top,synth_cells,6878
c3d_top,timed_endpoints,16784
c3d_top,wire_length_um,230095
c3d_top_1_2_idle,power_mw,339.716
c3d_top_2_0,bench_frame_cycles,16074
c3d_top_2_0,bench_lanes,16
c3d_top_2_0,bench_power_from_ns,3370
c3d_top_2_0,bench_power_to_ns,67049
c3d_top_2_0,cell_area_um2,2058.04
c3d_top_2_0,core_area_um2,128883
c3d_top_2_0,die_area_um2,131992
c3d_top_2_0,excepted_endpoints,120
c3d_top_2_0,exceptions,10
c3d_top_2_0,frame_cycles_at_16_lanes,16074
c3d_top_2_0,hold_slack_ns,0.012336
c3d_top_2_0,max_delays_ns,1
c3d_top_2_0,period_ns,1
c3d_top_2_0,power_mw,285.273
c3d_top_2_0,setup_slack_ns,0.047444
c3d_top_2_0,synth_cells,6799
c3d_top_2_0,timed_endpoints,16784
c3d_top_2_0,wire_length_um,229151
c3d_top_2_0_idle,power_mw,127.645
c3d_top_2_1,bench_frame_cycles,16074
c3d_top_2_1,bench_lanes,16
c3d_top_2_1,bench_power_from_ns,3370
c3d_top_2_1,bench_power_to_ns,67049
c3d_top_2_1,cell_area_um2,2055.84
c3d_top_2_1,core_area_um2,128883
c3d_top_2_1,die_area_um2,131992
c3d_top_2_1,excepted_endpoints,122
c3d_top_2_1,exceptions,12
c3d_top_2_1,frame_cycles_at_16_lanes,16074
c3d_top_2_1,hold_slack_ns,0.004619
c3d_top_2_1,max_delays_ns,1.5
c3d_top_2_1,period_ns,1
c3d_top_2_1,power_mw,285.282
c3d_top_2_1,setup_slack_ns,0.050217
c3d_top_2_1,synth_cells,6799
c3d_top_2_1,timed_endpoints,16784
c3d_top_2_1,wire_length_um,228735
c3d_top_2_1_idle,power_mw,127.664
c3d_top_2_2,bench_frame_cycles,16074
c3d_top_2_2,bench_lanes,16
c3d_top_2_2,bench_power_from_ns,3370
c3d_top_2_2,bench_power_to_ns,67049
c3d_top_2_2,cell_area_um2,2048.71
c3d_top_2_2,core_area_um2,128883
c3d_top_2_2,die_area_um2,131992
c3d_top_2_2,excepted_endpoints,122
c3d_top_2_2,exceptions,12
c3d_top_2_2,frame_cycles_at_16_lanes,16074
c3d_top_2_2,hold_slack_ns,0.009486
c3d_top_2_2,max_delays_ns,1.5
c3d_top_2_2,period_ns,1
c3d_top_2_2,power_mw,285.29
c3d_top_2_2,setup_slack_ns,0.041226
c3d_top_2_2,synth_cells,6800
c3d_top_2_2,timed_endpoints,16784
c3d_top_2_2,wire_length_um,229624
c3d_top_2_2_idle,power_mw,127.677
c3d_top_3_0,bench_frame_cycles,16074
c3d_top_3_0,bench_lanes,16
c3d_top_3_0,bench_power_from_ns,3151
c3d_top_3_0,bench_power_to_ns,56259
c3d_top_3_0,cell_area_um2,2064.73
c3d_top_3_0,core_area_um2,128883
c3d_top_3_0,die_area_um2,131992
c3d_top_3_0,excepted_endpoints,120
c3d_top_3_0,exceptions,10
c3d_top_3_0,frame_cycles_at_16_lanes,16074
c3d_top_3_0,hold_slack_ns,0.010805
c3d_top_3_0,max_delays_ns,0.833
c3d_top_3_0,period_ns,0.833
c3d_top_3_0,power_mw,317.471
c3d_top_3_0,setup_slack_ns,0.028659
c3d_top_3_0,synth_cells,6808
c3d_top_3_0,timed_endpoints,16784
c3d_top_3_0,wire_length_um,232707
c3d_top_3_0_idle,power_mw,127.97
c3d_top_3_1,bench_frame_cycles,16074
c3d_top_3_1,bench_lanes,16
c3d_top_3_1,bench_power_from_ns,3151
c3d_top_3_1,bench_power_to_ns,56259
c3d_top_3_1,cell_area_um2,2094.53
c3d_top_3_1,core_area_um2,128883
c3d_top_3_1,die_area_um2,131992
c3d_top_3_1,excepted_endpoints,122
c3d_top_3_1,exceptions,12
c3d_top_3_1,frame_cycles_at_16_lanes,16074
c3d_top_3_1,hold_slack_ns,0.012302
c3d_top_3_1,max_delays_ns,1.2495
c3d_top_3_1,period_ns,0.833
c3d_top_3_1,power_mw,317.411
c3d_top_3_1,setup_slack_ns,0.038275
c3d_top_3_1,synth_cells,6808
c3d_top_3_1,timed_endpoints,16784
c3d_top_3_1,wire_length_um,230787
c3d_top_3_1_idle,power_mw,127.951
c3d_top_3_2,bench_frame_cycles,16074
c3d_top_3_2,bench_lanes,16
c3d_top_3_2,bench_power_from_ns,3151
c3d_top_3_2,bench_power_to_ns,56259
c3d_top_3_2,cell_area_um2,2168.99
c3d_top_3_2,core_area_um2,128883
c3d_top_3_2,die_area_um2,131992
c3d_top_3_2,excepted_endpoints,122
c3d_top_3_2,exceptions,12
c3d_top_3_2,frame_cycles_at_16_lanes,16074
c3d_top_3_2,hold_slack_ns,0.013692
c3d_top_3_2,max_delays_ns,1.2495
c3d_top_3_2,period_ns,0.833
c3d_top_3_2,power_mw,317.667
c3d_top_3_2,setup_slack_ns,0.032701
c3d_top_3_2,synth_cells,6889
c3d_top_3_2,timed_endpoints,16784
c3d_top_3_2,wire_length_um,232241
c3d_top_3_2_idle,power_mw,128.056
c3d_top_4_1,bench_frame_cycles,31751
c3d_top_4_1,bench_lanes,8
c3d_top_4_1,bench_power_from_ns,3370
c3d_top_4_1,bench_power_to_ns,129757
c3d_top_4_1,cell_area_um2,2095.77
c3d_top_4_1,core_area_um2,114497
c3d_top_4_1,die_area_um2,117429
c3d_top_4_1,excepted_endpoints,122
c3d_top_4_1,exceptions,12
c3d_top_4_1,frame_cycles_at_16_lanes,15875.5
c3d_top_4_1,hold_slack_ns,0.01281
c3d_top_4_1,max_delays_ns,1.5
c3d_top_4_1,period_ns,1
c3d_top_4_1,power_mw,224.638
c3d_top_4_1,setup_slack_ns,0.04524
c3d_top_4_1,synth_cells,6804
c3d_top_4_1,timed_endpoints,16790
c3d_top_4_1,wire_length_um,219050
c3d_top_4_1_idle,power_mw,127.726
c3d_top_l8,bench_frame_cycles,31751
c3d_top_l8,bench_lanes,8
c3d_top_l8,bench_power_from_ns,3370
c3d_top_l8,bench_power_to_ns,129757
c3d_top_l8,cell_area_um2,2104
c3d_top_l8,core_area_um2,114497
c3d_top_l8,die_area_um2,117429
c3d_top_l8,excepted_endpoints,122
c3d_top_l8,exceptions,12
c3d_top_l8,frame_cycles_at_16_lanes,15875.5
c3d_top_l8,hold_slack_ns,0.012847
c3d_top_l8,max_delays_ns,1.5
c3d_top_l8,period_ns,1
c3d_top_l8,power_mw,224.723
c3d_top_l8,setup_slack_ns,0.041792
c3d_top_l8,synth_cells,6808
c3d_top_l8,timed_endpoints,16790
c3d_top_l8,wire_length_um,220186
c3d_top_l8_idle,power_mw,127.807
c3d_top_spare,bench_frame_cycles,16074
c3d_top_spare,bench_lanes,16
c3d_top_spare,bench_power_from_ns,3370
c3d_top_spare,bench_power_to_ns,67049
c3d_top_spare,cell_area_um2,2059.28
c3d_top_spare,core_area_um2,128883
c3d_top_spare,die_area_um2,131992
c3d_top_spare,excepted_endpoints,120
c3d_top_spare,exceptions,10
c3d_top_spare,frame_cycles_at_16_lanes,16074
c3d_top_spare,hold_slack_ns,0.009004
c3d_top_spare,max_delays_ns,1
c3d_top_spare,period_ns,1
c3d_top_spare,power_mw,370.834
c3d_top_spare,setup_slack_ns,0.118649
c3d_top_spare,synth_cells,6878
c3d_top_spare,timed_endpoints,16784
c3d_top_spare,wire_length_um,230208
