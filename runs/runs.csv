run,lanes,stage,logic_cells,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2
place_before_setup_repair,2,placement,75220,-0.91,-5.88,-0.70,,,3634704
trial_lanes1,1,placement,56179,-0.47,-1.87,-0.70,,,3045681
trial_lanes2,2,placement,75315,0.10,0.00,-0.71,,,3620338
trial_lanes3,3,placement,94618,0.08,0.00,-0.71,,,4209361
density050_lanes1,1,placement,56179,0.26,0.00,-0.70,,,3045681
density050_lanes2,2,placement,75315,0.22,0.00,-0.70,,,3620338
density050_lanes3,3,placement,94618,0.23,0.00,-0.72,,,4209361
cts_lanes1,1,clock tree,56594,0.05,0.00,0.04,,,3095963
route_lanes1,1,route,56594,-0.73,-3.87,0.04,16309,0,3095963
route_read_registers_lanes1,1,route,56594,-0.13,-0.49,0.06,16336,0,3095963
route_margins_lanes1,1,route,56594,0.14,0.00,0.05,16791,0,3095963
whole_flow_lanes1,1,route,56197,-0.30,-0.48,-0.01,16003,0,3074414
whole_flow_margins_lanes1,1,route,56197,-0.18,-1.21,0.07,15086,0,3074414
signoff_run1_lanes1,1,signoff,56197,-0.18,-1.21,0.07,15086,0,3074414
signoff_run2_lanes1,1,signoff,56155,-0.06,-0.06,0.05,13712,0,3074414
signoff_eco_lanes1,1,signoff,56155,0.00,0.00,0.06,13712,0,3074414
route_density065_lanes1,1,cts,56155,0.05,,,8187,,3074414
route_bank_regions_pair_lanes1,1,cts,56155,0.33,,,11083,,3074414
route_channel95_gap80_lanes1,1,cts,56155,0.03,,,3063,,3074414
route_channel95_gap100_lanes1,1,cts,56155,0.03,,,1040,,3074414
route_channel95_gap120_lanes1,1,cts,56155,0.08,,,1006,,3074414
route_regions_gap120_adj020_lanes1,1,route,56155,0.30,0.00,0.11,0,0,3074414
signoff_regions_base_lanes1,1,signoff,56155,0.15,0.00,0.07,0,0,3074414
signoff_regions_eco_lanes1,1,signoff,56155,0.15,0.00,0.07,0,0,3074414
signoff_6d96616_eco_lanes1,1,signoff,56155,0.15,0.00,0.07,0,0,3074414
release_1_0_base_eco_lanes1,1,signoff,56155,0.15,0.00,0.07,0,0,3074414
release_1_0_rate_eco_lanes1,1,signoff,59762,0.12,0.00,0.01,0,0,3074414
tree_slew_limit_e64d6c1_base_eco_lanes1,1,signoff,56155,0.31,0.00,0.10,0,,3074414
release_1_1_base_eco_lanes1,1,signoff,56155,0.27,0.00,0.10,0,0,3074414
release_1_1_rate_eco_lanes1,1,signoff,59762,0.25,0.00,0.09,0,0,3074414
release_1_4_compact_base_eco_lanes1,1,signoff,56403,0.31,0.00,0.10,0,0,2621872
release_1_4_compact_rate_eco_lanes1,1,signoff,59462,0.07,0.00,0.10,0,0,2621872
clock_corners_8263cb3_compact_rate_eco_lanes1,1,signoff,59462,0.05,0.00,0.10,0,0,2621872
release_1_5_compact_rate_eco_lanes1,1,signoff,59462,0.05,0.00,0.10,0,0,2621872
