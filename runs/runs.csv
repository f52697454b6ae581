run,level,stage,setup_slack_ps,tns_ps,hold_slack_ps,overflow,drc,area_um2,cells,record
c3d_top_1_synth,c3d_top,synthesis,-104.7,-336.8,,,,1258,6739,c3d_top_first_placement.rst
c3d_top_1_unfenced,c3d_top,detailed placement,133.0,0.0,15.5,,,1876,9337,c3d_top_first_placement.rst
c3d_top_1_place,c3d_top,detailed placement,120.6,0.0,19.8,,,1892,9484,c3d_top_first_placement.rst
c3d_tile_1_synth,c3d_tile,synthesis,9,,,,,5942,16746,c3d_tile_first_placement.rst
c3d_tile_1_synth_lanes8,c3d_tile,synthesis at 8 lanes,0,,,,,5240,12196,c3d_tile_first_placement.rst
c3d_tile_1_global,c3d_tile,global placement,-0.5,-0.5,-6.4,,,6449,17613,c3d_tile_first_placement.rst
c3d_tile_1_place,c3d_tile,detailed placement,28.8,0.0,8.4,,,6479,17961,c3d_tile_first_placement.rst
c3d_tile_2_global,c3d_tile,global placement,-74.1,-165.9,-6.3,,,6441,17592,c3d_tile_first_placement.rst
c3d_tile_2_place,c3d_tile,detailed placement,11.5,0.0,18.6,,,6469,17941,c3d_tile_first_placement.rst
c3d_tile_3_place,c3d_tile,detailed placement,0.4,0.0,8.2,,,6459,17864,c3d_tile_first_route.rst
c3d_tile_3_route_off_track,c3d_tile,detailed route (stopped: memory pins off the tracks),,,,0,,,,c3d_tile_first_route.rst
c3d_tile_3_route_m4_tracks,c3d_tile,detailed route,,,,0,425,,,c3d_tile_first_route.rst
c3d_tile_3_cts,c3d_tile,clock tree,24.1,0.0,7.5,,,6605,19084,c3d_tile_first_route.rst
c3d_tile_3_grt,c3d_tile,global route,24.5,0.0,9.7,0,,6642,19564,c3d_tile_first_route.rst
c3d_tile_3_route,c3d_tile,detailed route,29.1,0.0,8.5,0,0,6642,19564,c3d_tile_first_route.rst
c3d_tile_3_signoff,c3d_tile,sign-off (PASS),31.9,0.0,8.2,0,0,6642,19564,c3d_tile_first_route.rst
c3d_top_2_place,c3d_top,detailed placement,76.1,0.0,17.4,,,1904,9539,c3d_top_routing.rst
c3d_top_2_cts,c3d_top,clock tree,146.1,0.0,7.2,,,2032,10924,c3d_top_routing.rst
c3d_top_2_grt,c3d_top,global route,45.4,0.0,10.0,0,,2277,14063,c3d_top_routing.rst
c3d_top_2_route,c3d_top,detailed route,103.7,0.0,8.1,0,0,2277,14063,c3d_top_routing.rst
c3d_top_2_signoff,c3d_top,sign-off (FAIL: drc pending row; equiv rtl sdc open),101.1,0.0,6.8,0,0,2131,14063,c3d_top_routing.rst
c3d_tile_4_signoff,c3d_tile,sign-off of the build of 91ac3a5 (PASS),31.9,0.0,8.2,0,0,6642,19564,c3d_closure.rst
c3d_top_4_signoff,c3d_top,sign-off of the build of 91ac3a5 (FAIL: slack hold in shift),101.0,0.0,-209.5,0,0,2051,13009,c3d_closure.rst
c3d_top_4_flat,c3d_top,flat timing of the build of 91ac3a5 (FAIL: tile 0 scan_in budgets; shift hold),31.9,0.0,-210.6,,,,,c3d_closure.rst
c3d_tile_5_signoff,c3d_tile,sign-off of the build of b71fbb1 (PASS),31.9,0.0,8.2,0,0,6642,19564,c3d_closure.rst
c3d_top_5_signoff,c3d_top,sign-off of the build of b71fbb1 (PASS),81.4,0.0,2.6,0,0,2028,12737,c3d_closure.rst
c3d_top_5_flat,c3d_top,flat timing of the build of b71fbb1 (PASS),31.9,0.0,8.2,,,,,c3d_closure.rst
c3d_tile_5_release,c3d_tile,release run of the build of b71fbb1 (PASS),31.9,0.0,8.2,0,0,6642,19564,release_1_0.rst
c3d_top_5_release,c3d_top,release run of the build of b71fbb1 (PASS),81.4,0.0,2.6,0,0,2028,12737,release_1_0.rst
c3d_tile_eco_try,c3d_tile,"ECO of the ring write queues on the release tile (FAIL: frozen list, tile bench)",14.3,0.0,8.2,0,0,,19734,eco_1_1.rst
c3d_tile_eco_1_layout,c3d_tile,ECO stage on the release tile with repair to the released worst setup (layout extraction),28.1,0.0,8.4,0,0,6656,19734,eco_1_1.rst
c3d_top_6a_signoff,c3d_top,"sign-off of the build of 334192a (PASS; pins placed anew, not released)",51.5,0.0,10.4,0,0,2004,12399,eco_1_1.rst
c3d_tile_eco_6_signoff,c3d_tile,sign-off of the tile after the ECO in the build of 63fc401 (PASS),31.9,0.0,8.2,0,0,6656,19734,eco_1_1.rst
c3d_top_6_signoff,c3d_top,sign-off of the build of 63fc401 (PASS),118.6,0.0,9.0,0,0,2029,12674,eco_1_1.rst
c3d_top_6_flat,c3d_top,flat timing of the build of 63fc401 (PASS),31.9,0.0,8.1,,,,,eco_1_1.rst
c3d_tile_eco_6_release,c3d_tile,release run of the tile after the ECO in the build of 63fc401 (PASS),31.9,0.0,8.2,0,0,6656,19734,eco_1_1.rst
c3d_top_6_release,c3d_top,release run of the build of 63fc401 (PASS),118.6,0.0,9.0,0,0,2029,12674,eco_1_1.rst
c3d_tile_spare_7_layout,c3d_tile,spare stage on the routed tile of release 1.1 (layout extraction),28.1,0.0,8.4,0,0,6695,20126,spares_1_2.rst
c3d_top_spare_7_layout,c3d_top,spare stage on the routed top of release 1.1 (layout extraction),104.6,0.0,11.2,0,0,2059,12944,spares_1_2.rst
c3d_tile_trial_7_layout,c3d_tile,trial fix on the spares of the tile (layout extraction),28.1,0.0,8.4,0,0,6695,20126,spares_1_2.rst
c3d_tile_spare_7a_signoff,c3d_tile,sign-off of the tile with spares in the working tree (FAIL: goals nets_rerouted),31.9,0.0,8.2,0,0,6695,20126,spares_1_2.rst
c3d_tile_spare_7_signoff,c3d_tile,sign-off of the tile with spares in the working tree (PASS),31.9,0.0,8.2,0,0,6695,20126,spares_1_2.rst
c3d_top_spare_7_signoff,c3d_top,sign-off of the top with spares in the working tree (PASS),118.6,0.0,9.0,0,0,2059,12944,spares_1_2.rst
c3d_tile_trial_7_signoff,c3d_tile,sign-off of the trial in the working tree (FAIL: record only),31.9,0.0,8.2,0,0,6695,20126,spares_1_2.rst
c3d_tile_spare_8_signoff,c3d_tile,sign-off of the tile with spares in the build of 2bc23cf (PASS),31.9,0.0,8.2,0,0,6695,20126,spares_1_2.rst
c3d_top_spare_8_signoff,c3d_top,sign-off of the top with spares in the build of 2bc23cf (PASS),118.6,0.0,9.0,0,0,2059,12944,spares_1_2.rst
c3d_tile_trial_8_signoff,c3d_tile,sign-off of the trial in the build of 2bc23cf (PASS),31.9,0.0,8.2,0,0,6695,20126,spares_1_2.rst
c3d_top_spare_8_flat,c3d_top,flat timing of the build of 2bc23cf (PASS),31.9,0.0,8.1,,,,,spares_1_2.rst
c3d_tile_spare_8_release,c3d_tile,release run of the tile with spares in the build of 2bc23cf (PASS),31.9,0.0,8.2,0,0,6695,20126,spares_1_2.rst
c3d_top_spare_8_release,c3d_top,release run of the top with spares in the build of 2bc23cf (PASS),118.6,0.0,9.0,0,0,2059,12944,spares_1_2.rst
c3d_tile_2_0_9_signoff,c3d_tile,sign-off of the tile of release 2.0 in the build of 83283ed (PASS),33.7,0.0,10.4,0,0,6694,20117,power_2_0.rst
c3d_top_2_0_9_signoff,c3d_top,sign-off of the top of release 2.0 in the build of 83283ed (PASS),47.4,0.0,12.3,0,0,2058,12887,power_2_0.rst
c3d_top_2_0_9_flat,c3d_top,flat timing of the build of 83283ed (PASS),33.7,0.0,10.4,,,,,power_2_0.rst
c3d_tile_2_0_9_release,c3d_tile,release run of the tile of release 2.0 in the build of 83283ed (PASS),33.7,0.0,10.4,0,0,6694,20117,power_2_0.rst
c3d_top_2_0_9_release,c3d_top,release run of the top of release 2.0 in the build of 83283ed (PASS),47.4,0.0,12.3,0,0,2058,12887,power_2_0.rst
c3d_tile_3_0_0_before,c3d_tile,release 2.0's tile timed at 833 ps with the 3.0 constraints (fails),-133.3,-36990.0,10.4,,,,20117,speed_3_0.rst
c3d_top_3_0_0_before,c3d_top,release 2.0's top timed at 833 ps with the 3.0 constraints (fails),-119.6,,12.3,,,,12887,speed_3_0.rst
c3d_top_3_0_0_flat_before,c3d_top,flat timing of release 2.0 at 833 ps with the 3.0 budgets (fails setup; every port budget held),-133.3,-299339.3,10.4,,,,,speed_3_0.rst
c3d_tile_3_0_1_grt,c3d_tile,tile at 833 ps with every port at 450 ps outside: global route,22.3,0.0,10.1,5,,,,speed_3_0.rst
c3d_tile_3_0_2_grt,c3d_tile,tile at 833 ps with the scan controls at 550 ps: global route (test enables miss),-25.3,,9.2,,,,,speed_3_0.rst
c3d_tile_3_0_3_signoff,c3d_tile,sign-off of the tile of release 3.0 in the build of f26c8bc (PASS),22.3,0.0,8.8,0,0,6778,21068,speed_3_0.rst
c3d_top_3_0_3_first,c3d_top,sign-off of the first top of release 3.0 in the build of 9980496 (PASS),37.8,0.0,10.1,0,0,2023,12537,speed_3_0.rst
c3d_top_3_0_3_flat_first,c3d_top,flat timing of the build of 9980496 (FAIL: tile 6 input minimum at FF),21.7,0.0,8.8,,,,,speed_3_0.rst
c3d_top_3_0_4_signoff,c3d_top,sign-off of the top of release 3.0 in the build of f26c8bc (PASS),28.7,0.0,10.8,0,0,2065,13065,speed_3_0.rst
c3d_top_3_0_4_flat,c3d_top,flat timing of the build of f26c8bc (PASS),19.8,0.0,8.8,,,,,speed_3_0.rst
c3d_tile_3_0_4_release,c3d_tile,release run of the tile of release 3.0 in the build of f26c8bc (PASS),22.3,0.0,8.8,0,0,6778,21068,speed_3_0.rst
c3d_top_3_0_4_release,c3d_top,release run of the top of release 3.0 in the build of f26c8bc (PASS),28.7,0.0,10.8,0,0,2065,13065,speed_3_0.rst
c3d_tile_4_0_1_route_first,c3d_tile,8-lane tile with the pin band at 0.288 um a pin: detailed route (fails: 2 violations outside the die),,,,,2,,,lanes8_4_0.rst
c3d_tile_4_0_2_place,c3d_tile,8-lane tile at 0.24 um a pin: detailed placement,50.6,0.0,5.5,,,,,lanes8_4_0.rst
c3d_tile_4_0_3_signoff,c3d_tile,sign-off of c3d_tile_l8 in the build of 1fa4a4e (PASS),43.3,0.0,10.6,0,0,5807,14766,lanes8_4_0.rst
c3d_top_4_0_1_first,c3d_top,first top of the derivative with the 60 ps output reserve: routed (1411 hold buffers),40.7,0.0,12.9,0,0,,13518,lanes8_4_0.rst
c3d_top_4_0_1_flat_shift_first,c3d_top,flat timing in shift with the first reset exception (fails: the bound counted the tester's input delay),-4033.5,-4517.5,43.6,,,,,lanes8_4_0.rst
c3d_top_4_0_2_reserve25,c3d_top,top with the 25 ps output reserve: routed (991 hold buffers) and flat timing (PASS),40.5,0.0,12.8,0,0,,13124,lanes8_4_0.rst
c3d_top_4_0_3_signoff,c3d_top,sign-off of c3d_top_l8 in the build of 1fa4a4e (PASS),41.8,0.0,12.8,0,0,2104,13484,lanes8_4_0.rst
c3d_top_4_0_3_flat,c3d_top,flat timing of the build of 1fa4a4e (PASS),40.7,0.0,10.6,,,,,lanes8_4_0.rst
c3d_tile_4_0_3_release,c3d_tile,release run of c3d_tile_l8 in the build of 1fa4a4e (PASS),43.3,0.0,10.6,0,0,5807,14766,lanes8_4_0.rst
c3d_top_4_0_3_release,c3d_top,release run of c3d_top_l8 in the build of 1fa4a4e (PASS),41.8,0.0,12.8,0,0,2104,13484,lanes8_4_0.rst
c3d_top_3_1_1_symmetric,c3d_top,3.1 trial 1: symmetric tile tree; outputs 25 ps; routed (713 hold buffers; flat func FF: 53 tile inputs under; least -11.7 ps),39.1,0.0,10.5,,0,,,respin_3_1_2_1.rst
c3d_top_3_1_2_rows,c3d_top,3.1 trial 2: rows form; outputs 25 ps; routed (565 hold buffers; pins 12.6 ps apart; flat func SS: 25 outputs under),6.0,0.0,10.9,,0,,,respin_3_1_2_1.rst
c3d_top_3_1_3_rows_x8,c3d_top,3.1 trial 3: rows form with row buffers of BUFx8 and more; routed (563 hold buffers; pins 12.6 ps apart),2.8,0.0,12.9,,0,,,respin_3_1_2_1.rst
c3d_top_3_1_4_min_delay,c3d_top,3.1 trial 4: tile inputs held by set_min_delay to the latest register; routed (8893 hold buffers; dropped),11.8,0.0,13.0,,0,,,respin_3_1_2_1.rst
c3d_top_3_1_5_x24,c3d_top,3.1 trial 5: symmetric tree of BUFx24; routed (1159 hold buffers),3.8,0.0,12.9,,0,,,respin_3_1_2_1.rst
c3d_top_3_1_6_reserve20,c3d_top,3.1 trial 6: symmetric tree; inputs reserve 20 ps; routed (1276 hold buffers; flat passes on the layout's parasitics),38.2,0.0,11.8,,0,,,respin_3_1_2_1.rst
c3d_top_3_1_7_rows_o50,c3d_top,3.1 trial 7: rows form; outputs 50 ps; routed (917 hold buffers; pins 12.9 ps apart),2.0,0.0,11.0,,0,,,respin_3_1_2_1.rst
c3d_top_3_1_8_build_rows,c3d_top,3.1 first release build (8207911; trial 7): sign-off PASS; flat func SS fails: tile 7 scan_out[0] 550.6 ps outside,8.6,0.0,10.9,0,0,,,respin_3_1_2_1.rst
c3d_top_3_1_9_signoff,c3d_top,sign-off of c3d_top_3_1 in the build of 8c2be54 (PASS),38.3,0.0,12.3,0,0,2095,13189,respin_3_1_2_1.rst
c3d_top_2_1_1_symmetric,c3d_top,2.1 trial 1: symmetric tile tree; outputs 25 ps; routed (749 hold buffers; flat func SS: 2 outputs under; least -3.2 ps),42.0,0.0,10.8,,0,,,respin_3_1_2_1.rst
c3d_top_2_1_2_rows,c3d_top,2.1 trial 2: rows form; outputs 25 ps; routed (644 hold buffers; flat func SS: 4 outputs under; least -19.5 ps),39.9,0.0,13.2,,0,,,respin_3_1_2_1.rst
c3d_top_2_1_3_o30,c3d_top,2.1 trial 3: symmetric; outputs 30 ps; routed (802 hold buffers; flat func SS: 2 under),41.6,0.0,9.9,,0,,,respin_3_1_2_1.rst
c3d_top_2_1_4_o35,c3d_top,2.1 trial 4: symmetric; outputs 35 ps; routed (846 hold buffers; flat passes on the layout's parasitics),39.9,0.0,9.4,,0,,,respin_3_1_2_1.rst
c3d_top_2_1_5_o40,c3d_top,2.1 trial 5: symmetric; outputs 40 ps; routed (903 hold buffers),43.0,0.0,13.3,,0,,,respin_3_1_2_1.rst
c3d_top_2_1_6_o45,c3d_top,2.1 trial 6: symmetric; outputs 45 ps; routed (945 hold buffers),40.7,0.0,10.3,,0,,,respin_3_1_2_1.rst
c3d_top_2_1_7_signoff,c3d_top,sign-off of c3d_top_2_1 in the build of 8207911 (PASS),50.2,0.0,4.6,0,0,2056,12809,respin_3_1_2_1.rst
c3d_top_3_2_1_o25,c3d_top,3.2 trial 1: settings of 3.1 (outputs 25 ps); routed with spares (1474 hold buffers; flat func: 38 misses at SS and 25 at FF),29.2,0.0,1.3,,,,,handshake_3_2_2_2_4_1.rst
c3d_top_3_2_2_o35,c3d_top,3.2 trial 2: outputs 35 ps; routed with spares (2042 hold buffers; flat func passes at SS and FF),32.7,0.0,13.7,,,,,handshake_3_2_2_2_4_1.rst
c3d_top_3_2_3_bb970a2,c3d_top,sign-off of c3d_top_3_2 in the build of bb970a2 (FAIL: design; 13 bench runs against 12; 29 other checks passed),,,,,,,,handshake_3_2_2_2_4_1.rst
c3d_top_3_2_4_signoff,c3d_top,sign-off of c3d_top_3_2 in the build of 9abd93d (PASS),32.7,0.0,13.7,0,0,2169,14043,handshake_3_2_2_2_4_1.rst
c3d_top_2_2_1_signoff,c3d_top,sign-off of c3d_top_2_2 in the build of 9abd93d (PASS),41.2,0.0,9.5,0,0,2049,12743,handshake_3_2_2_2_4_1.rst
c3d_top_4_1_1_signoff,c3d_top,sign-off of c3d_top_4_1 in the build of 9abd93d (PASS),45.2,0.0,12.8,0,0,2096,13380,handshake_3_2_2_2_4_1.rst
