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
