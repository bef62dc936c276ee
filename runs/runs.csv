run,stage,return_depth,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
r01_depth4,place,4,-3.6,-3.6,-11.1,0.096,,10834,50663
r02_depth3,place,3,-88.9,-1154.2,-11.6,0.097,,10288,47303
r03_depth3,place,3,-19.9,-120.0,-12.1,0.097,,10226,46244
r05_route,global route,3,15.6,0.0,15.0,53,3820,10854,58285
r06_routed,route,3,30.3,0.0,12.1,54,0,10904,59090
r07_port_buffers,route,3,25.8,0.0,9.5,50,0,10968,59609
r08_sram_clock,route,3,17.8,0.0,8.4,33,0,10839,
r09_scan_ends,route,3,15.0,0.0,3.9,22,0,10904,58550
r16_clamps_floorplan,route,3,15.5,0.0,7.5,38,0,10911,58858
r17_clamps_grid,route,3,34.5,0.0,5.4,29,0,10924,58816
r18_region_clock,route,3,27.4,0.0,2.8,30,0,10852,58222
r19_register_file_clock,route,3,23.8,0.0,8.1,45,0,10604,55175
r20_sram_clock_gates,place,3,-43.0,-158.6,6.8,,,10301,52213
x1_reorder_two_by_two,place,3,-43.0,-158.6,6.8,,,10301,52213
x2_reorder_macro_grid,place,3,,,,,,10301,52213
x3_no_west_band,place,3,,,,,,10301,52213
r21_drop_closure,route,3,23.6,0.0,10.6,63,0,10695,55890
r22_macro_grid_pads,route,3,26.6,0.0,12.1,10,0,10627,55414
r22_eco1,eco,3,26.7,0.0,8.2,,0,10652,55593
g01_baseline_1200,route,3,4.0,0.0,7.6,85,0,10780,56362
g02_slvt_spares,route,3,32.1,0.0,7.6,110,0,10793,57111
g03_skew_entries,route,3,22.3,0.0,8.2,149,0,10808,57401
g04_skew_output_stage,route,3,17.8,0.0,8.0,121,0,10794,57292
g05_port_nets,route,3,19.9,0.0,7.9,95,0,10788,57053
g06_skew_bound_15,route,3,19.9,0.0,7.9,95,0,10788,57053
g07_late_ready,route,3,-20.2,-4692.1,4.2,94,0,10769,56776
g08_slvt_tree,route,3,16.0,0.0,7.9,99,0,10693,56246
g09_lvt_tree,route,3,16.3,0.0,7.4,101,0,10725,56474
g05_eco2,route,3,19.9,0.0,7.8,,0,10788,57053
g10_leaf_aim_37p5,route,3,16.5,0.0,8.3,111,0,10788,56936
g11_leaf_aim_33p1,route,3,20.0,0.0,8.2,150,0,10822,57576
p01_clock_gating,route,3,18.4,0.0,4.8,126,0,10961,58568
p02_vt_recovery,route,3,15.0,0.0,4.8,126,0,10961,58568
q02_leaf_gates,route,3,15.50,0.0,,,0,10781,56970
q03_register_file_gates,route,3,26.07,0.0,,,0,10588,54912
q04_port_enable_gates,route,3,35.10,0.0,,,0,10642,55184
q05_channel_margin,route,3,34.53,0.0,,,0,10686,55845
q06_channel_margin_6ps,route,3,19.10,0.0,,,0,10679,55982
q05_eco3,eco route,3,29.70,0.0,8.76,,0,10692,55890
