run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,date
huia_acc_reset_tree,huia_acc,place,20.1,0.0,-5.8,,,1054.4,2026-12-25
huia_acc_cts_placement_views,huia_acc,cts,1.6,,-94.5,,,1250.4,2026-12-25
huia_acc_cts_placement_views,huia_acc,global_route,-38.2,-39.2,0.3,873,,2315.5,2026-12-25
huia_acc_route_first,huia_acc,cts,-217.1,,10.0,,,,2026-12-25
huia_acc_route_first,huia_acc,global_route,,,,180,,,2026-12-25
huia_acc_route_first,huia_acc,final,-87.1,-736.0,-2.2,180,0,1925.6,2026-12-25
huia_acc_route_first,flat,final,-95.6,-682.8,6.7,,,,2026-12-25
acc_slice_route_1,acc_slice,place,9.4,0.0,-8.6,,,3237.3,2026-12-25
acc_slice_route_1,acc_slice,global_route,11.3,,,3,,,2026-12-25
acc_slice_route_1,acc_slice,final,15.6,0.0,-0.6,3,0,,2026-12-25
acc_slice_route_1,acc_slice,eco,15.6,0.0,11.0,3,0,,2026-12-25
acc_slice_route_1,acc_slice,signoff,18.6,0.0,10.1,,0,3605.6,2026-12-25
acc_slice_route_2,acc_slice,place,9.2,0.0,-8.6,,,3237.6,2026-12-25
acc_slice_route_2,acc_slice,global_route,11.9,,,1,,,2026-12-25
acc_slice_route_2,acc_slice,final,13.8,0.0,5.7,1,0,3554.7,2026-12-25
acc_slice_route_2,acc_slice,signoff,17.4,0.0,5.4,,0,3554.7,2026-12-25
acc_drain_route_1,acc_drain,place,12.7,0.0,-6.2,,,3662.2,2026-12-25
acc_drain_route_1,acc_drain,global_route,10.7,,,0,,,2026-12-25
acc_drain_route_1,acc_drain,final,14.2,0.0,7.4,0,0,3950.9,2026-12-25
acc_drain_route_1,acc_drain,signoff,19.0,0.0,7.6,,0,3950.9,2026-12-25
acc_drain_route_1,acc_drain,final,13.9,0.0,6.5,0,0,3976.7,2026-12-25
acc_drain_route_1,acc_drain,signoff,17.2,0.0,7.7,,0,3976.7,2026-12-25
huia_acc_route_eco,huia_acc,place,-180.3,-1548.1,-5.6,,,1054.7,2026-12-25
huia_acc_route_eco,huia_acc,cts,-229.3,,20.0,,,,2026-12-25
huia_acc_route_eco,huia_acc,global_route,,,,126,,,2026-12-25
huia_acc_route_eco,huia_acc,final,-199.2,-903.8,22.7,126,0,1937.6,2026-12-25
huia_acc_route_eco,flat,final,-228.6,-1118.6,7.6,,,,2026-12-25
huia_acc_route_final,huia_acc,place,-148.0,-952.1,-1.3,,,1065.3,2026-12-25
huia_acc_route_final,huia_acc,cts,-219.6,,20.0,,,,2026-12-25
huia_acc_route_final,huia_acc,global_route,,,,601,,,2026-12-25
huia_acc_route_final,huia_acc,final,-127.3,-686.2,3.1,601,0,1952.1,2026-12-25
huia_acc_route_final,flat,final,-154.5,-954.7,4.6,,,,2026-12-25
huia_acc_route_final,huia_acc,final_constraints,-1.0,-1.0,3.1,601,0,1952.1,2026-12-25
huia_acc_route_final,flat,final_constraints,1.4,0.0,4.6,,,,2026-12-25
huia_acc_route_rebuild,huia_acc,cts,29.3,,20.0,,,,2026-12-25
huia_acc_route_rebuild,huia_acc,global_route,,,,1143,,,2026-12-25
huia_acc_route_rebuild,huia_acc,final,-8.1,-14.4,-4.3,1143,0,2027.2,2026-12-25
huia_acc_signoff_first,huia_acc,signoff,18.6,0.0,8.1,,0,1799.7,2026-12-25
acc_slice_route_3,acc_slice,eco,10.3,0.0,7.7,,0,,2026-12-25
acc_slice_route_3,acc_slice,signoff,15.2,0.0,7.6,,0,3508.4,2026-12-25
acc_drain_route_2,acc_drain,eco,20.6,0.0,8.7,,0,,2026-12-25
acc_drain_route_2,acc_drain,signoff,28.4,0.0,7.8,,0,4005.2,2026-12-25
acc_slice_route_4,acc_slice,eco,26.0,0.0,11.0,,0,,2026-12-25
acc_slice_route_4,acc_slice,signoff,27.4,0.0,11.2,,0,3685.7,2026-12-25
acc_drain_route_3,acc_drain,eco,10.2,0.0,8.6,,0,,2026-12-25
acc_drain_route_3,acc_drain,signoff,16.3,0.0,11.8,,0,4095.5,2026-12-25
huia_acc_route_partitions_91,huia_acc,global_route,,,,2123,,,2026-12-25
acc_slice_route_5,acc_slice,eco,10.7,0.0,11.8,,0,,2026-12-25
acc_slice_route_6,acc_slice,eco,12.8,0.0,8.3,,0,,2026-12-25
acc_slice_route_6,acc_slice,signoff,14.9,0.0,10.9,,0,3664.7,2026-12-25
acc_drain_route_4,acc_drain,eco,20.0,0.0,10.8,,0,,2026-12-25
acc_drain_route_4,acc_drain,signoff,28.4,0.0,12.4,,0,4101.3,2026-12-25
huia_acc_route_rebuilt,huia_acc,cts,42.9,,20.0,,,,2026-12-25
huia_acc_route_rebuilt,huia_acc,global_route,,,,561,,,2026-12-25
huia_acc_route_rebuilt,huia_acc,final,-25.9,-25.9,15.8,561,0,,2026-12-25
huia_acc_route_rebuilt,huia_acc,eco,8.7,0.0,15.8,561,0,,2026-12-25
huia_acc_signoff_rebuilt,huia_acc,signoff,38.3,0.0,15.0,,0,1832.1,2026-12-25
huia_acc_route_rebuilt,flat,final,-22.3,-22.3,-7.3,,,,2026-12-25
huia_acc_route_ports,huia_acc,eco,42.7,0.0,17.2,561,0,,2026-12-25
huia_acc_route_ports,huia_acc,signoff,60.2,0.0,16.6,,,1853.5,2026-12-25
huia_acc_route_ports,flat,final,14.8,0.0,5.0,,,,2026-12-25
make_signoff_1,acc_slice,signoff,14.9,0.0,10.9,,0,3664.7,2026-12-25
make_signoff_1,acc_drain,signoff,28.4,0.0,12.4,,0,4101.3,2026-12-25
make_signoff_1,huia_acc,signoff,60.2,0.0,16.6,,0,1853.5,2026-12-25
make_signoff_1,flat,final,14.8,0.0,5.0,,,,2026-12-25
huia_acc_spine_trial,huia_acc,cts,35.7,,20.0,,,,2026-12-26
huia_acc_spine_rvt,huia_acc,cts,38.7,,20.0,,,,2026-12-26
huia_acc_spine_rvt,huia_acc,final,48.5,0.0,3.8,0,0,,2026-12-26
huia_acc_spine_rvt,huia_acc,signoff,51.5,0.0,7.5,,0,1883.0,2026-12-26
huia_acc_spine,acc_slice,signoff,16.7,0.0,12.9,,0,3655.3,2026-12-26
huia_acc_spine,acc_drain,signoff,31.3,0.0,9.9,,0,4080.2,2026-12-26
huia_acc_spine,huia_acc,cts,34.7,,20.0,,,,2026-12-26
huia_acc_spine,huia_acc,final,40.0,0.0,9.5,0,0,,2026-12-26
huia_acc_spine,huia_acc,signoff,56.0,0.0,9.8,,0,1870.4,2026-12-26
huia_acc_spine,flat,final,16.6,0.0,10.6,,,,2026-12-26
make_signoff_2,acc_slice,signoff,16.7,0.0,12.9,,0,3655.3,2026-12-26
make_signoff_2,acc_drain,signoff,31.3,0.0,9.9,,0,4080.2,2026-12-26
make_signoff_2,huia_acc,signoff,56.0,0.0,9.8,,0,1870.4,2026-12-26
make_signoff_2,flat,final,16.6,0.0,10.6,,,,2026-12-26
huia_acc_spine_views,huia_acc,cts,,,20.0,,,,2026-12-26
huia_acc_spine_views,huia_acc,final,58.7,0.0,2.4,0,0,,2026-12-26
huia_acc_spine_views,huia_acc,signoff,63.7,0.0,4.9,,0,1860.7,2026-12-26
huia_acc_spine_views,flat,final,16.6,0.0,5.3,,,,2026-12-26
make_signoff_3,acc_slice,signoff,16.7,0.0,12.9,,0,3655.3,2026-12-26
make_signoff_3,acc_drain,signoff,31.3,0.0,9.9,,0,4080.2,2026-12-26
make_signoff_3,huia_acc,signoff,63.7,0.0,4.9,,0,1860.7,2026-12-26
make_signoff_3,flat,final,16.6,0.0,5.3,,,,2026-12-26
release_candidate_1,acc_slice,signoff,16.7,0.0,12.9,,0,3655.3,2026-12-26
release_candidate_1,acc_drain,signoff,31.3,0.0,9.9,,0,4080.2,2026-12-26
release_candidate_1,huia_acc,signoff,63.7,0.0,4.9,,0,1860.7,2026-12-26
release_candidate_1,flat,final,16.6,0.0,5.3,,,,2026-12-26
release_1_0,acc_slice,signoff,16.7,0.0,12.9,,0,3655.3,2026-12-26
release_1_0,acc_drain,signoff,31.3,0.0,9.9,,0,4080.2,2026-12-26
release_1_0,huia_acc,signoff,63.7,0.0,4.9,,0,1860.7,2026-12-26
release_1_0,flat,final,16.6,0.0,5.3,,,,2026-12-26
release_1_1_record,acc_slice_1_1,signoff,16.7,0.0,12.9,,0,3691.2,2026-12-26
release_1_1_record,acc_drain_1_1,signoff,31.3,0.0,9.9,,0,4108.0,2026-12-26
release_1_1_record,huia_acc_1_1,signoff,63.7,0.0,4.9,,0,1883.6,2026-12-26
release_1_1,acc_slice,signoff,16.7,0.0,12.9,,0,3655.3,2026-12-26
release_1_1,acc_drain,signoff,31.3,0.0,9.9,,0,4080.2,2026-12-26
release_1_1,huia_acc,signoff,63.7,0.0,4.9,,0,1860.7,2026-12-26
release_1_1,acc_slice_1_1,signoff,16.7,0.0,12.9,,0,3691.2,2026-12-26
release_1_1,acc_drain_1_1,signoff,31.3,0.0,9.9,,0,4108.0,2026-12-26
release_1_1,huia_acc_1_1,signoff,63.7,0.0,4.9,,0,1883.6,2026-12-26
release_1_1,flat,final,16.6,0.0,5.3,,,,2026-12-26
try_ir_1_6,huia_acc_1_1,ir,,,,,,,2026-12-26
metal_eco_layer_range,acc_drain,eco,,,,,0,,2026-12-26
metal_eco_free_layers,acc_drain,eco,,,,,0,,2026-12-26
metal_eco_global_route_layers,acc_drain,eco,,,,,0,,2026-12-26
metal_eco_first_nets,acc_drain,eco,,,,,0,,2026-12-26
release_1_2_start_trial,huia_acc_1_1,signoff,63.7,0.0,4.9,,0,1883.6,2026-12-26
release_1_2_record,acc_drain_1_2,signoff,31.3,0.0,10.0,,0,4108.0,2026-12-26
release_1_2_record,huia_acc_1_2,signoff,63.7,0.0,4.9,,0,1883.6,2026-12-26
release_1_2,acc_slice_1_1,signoff,16.7,0.0,12.9,,0,3691.2,2026-12-26
release_1_2,acc_drain_1_2,signoff,31.3,0.0,10.0,,0,4108.0,2026-12-26
release_1_2,huia_acc_1_2,signoff,63.7,0.0,4.9,,0,1883.6,2026-12-26
release_1_2,flat,final,16.6,0.0,5.3,,,,2026-12-26
metal_eco_held_pins_on,acc_drain,eco,,,,,,,2026-12-26
metal_eco_held_first,acc_drain,eco,,,,,161,,2026-12-26
metal_eco_held_nodes,acc_drain,eco,,,,,7,,2026-12-26
metal_eco_held,acc_drain,eco,23.2,0.0,11.5,,0,,2026-12-26
try_ir_1_2,huia_acc_1_2,ir,,,,,,,2026-12-26
release_1_2b_record,acc_drain_1_2,signoff,31.3,0.0,10.0,,0,4108.0,2026-12-26
release_1_2b,acc_slice_1_1,signoff,16.7,0.0,12.9,,0,3691.2,2026-12-27
release_1_2b,acc_drain_1_2,signoff,31.3,0.0,10.0,,0,4108.0,2026-12-27
release_1_2b,huia_acc_1_2,signoff,63.7,0.0,4.9,,0,1883.6,2026-12-27
release_1_2b,flat,final,16.6,0.0,5.3,,,,2026-12-27
power_views_1_3,acc_slice_1_3,signoff,16.7,0.0,12.9,,0,3691.2,2026-12-27
power_views_1_3,acc_drain_1_3,signoff,31.3,0.0,10.0,,0,4108.0,2026-12-27
power_views_1_3,huia_acc_1_3,signoff,63.7,0.0,4.9,,0,1883.6,2026-12-27
release_1_3,acc_slice_1_3,signoff,16.7,0.0,12.9,,0,3691.2,2026-12-27
release_1_3,acc_drain_1_3,signoff,31.3,0.0,10.0,,0,4108.0,2026-12-27
release_1_3,huia_acc_1_3,signoff,63.7,0.0,4.9,,0,1883.6,2026-12-27
release_1_3,flat,final,16.6,0.0,5.3,,,,2026-12-27
huia_acc_route_1_4,acc_slice_1_3,signoff,16.7,0.0,12.9,,0,3691.2,2026-12-27
huia_acc_route_1_4,acc_drain_1_3,signoff,31.3,0.0,10.0,,0,4108.0,2026-12-27
huia_acc_route_1_4,huia_acc,place,-106.4,-172.5,-1.9,,,,2026-12-27
huia_acc_route_1_4,huia_acc,cts,13.5,,20.0,,,,2026-12-27
huia_acc_route_1_4,huia_acc,global_route,,,,509,,,2026-12-27
huia_acc_route_1_4,huia_acc,final,18.0,0.0,14.9,,0,1998.5,2026-12-27
huia_acc_route_1_4,huia_acc_1_4,signoff,13.4,0.0,14.6,,0,1872.9,2026-12-27
huia_acc_route_1_4,flat,final,13.3,0.0,12.7,,,,2026-12-27
release_1_4,acc_slice_1_3,signoff,16.7,0.0,12.9,,0,3691.2,2026-12-27
release_1_4,acc_drain_1_3,signoff,31.3,0.0,10.0,,0,4108.0,2026-12-27
release_1_4,huia_acc_1_4,signoff,13.4,0.0,14.6,,0,1872.9,2026-12-27
release_1_4,flat,final,13.3,0.0,12.7,,,,2026-12-27
core_reset_read_1_4,huia_acc,rtl_cases,,,,,,,2026-12-28
