run,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow (tracks),DRC count,area (um2)
run1_outline,292c4c1,global route,14.2,0.0,8.1,15730,,
run2_scan_outline,d7b00be,global route,-1.8,-1.8,-7.1,15110,,47860
run3_layer_capacity,d7b00be,global route,3.1,0.0,-6.6,2588,,48036
run4_density,d7b00be,global route,-1.1,-1.1,4.7,1021,,48304
run5_density,d7b00be,global route,-1.1,-1.1,1.2,481,,48810
run6_channel_cap,7252459,global route,-11.6,-12.7,10.1,441,,49248
run7_spill_strip,7252459,global route,5.9,0.0,0.6,191,,48749
run7b_reserve,834a888,global route,2.2,0.0,-5.8,51,,49093
run8_bank_gap,b8b254d,global route,-4.0,-4.0,10.1,16,,49544
run8b_route_noise,130c077,global route,-3.4,-3.4,3.4,6,,
run8b_routed,130c077,ECO on the routed database,0.6,0.0,11.3,6,0,49126
run9_sram_clock_early,130c077,final report,-0.9,-0.9,-2.1,6,0,
run10_sram_clock_copy,ed7c88b,final report,1.5,0.0,-2.4,7,0,48474
run10_eco,ed7c88b,ECO on the routed database,0.4,0.0,10.7,7,0,48773
run11_outline_ratio,252ab88,ECO on the routed database,8.4,0.0,2.7,10,0,49226
run12_east_crowding,252ab88,global route (failed),,,,13320,,
run13_east_region,8ef83d7,ECO on the routed database,9.9,0.0,9.9,102,0,48801
run14_hand_off,c972ea3,ECO on the routed database,2.1,0.0,10.6,5,0,48683
run15_review_fixes,dc15bae,ECO on the routed database,8.4,0.0,10.4,7,0,
run16_m7_width,0a91e49,ECO on the routed database,9.1,0.0,10.2,4,0,
run17_scan_ends,7ff2e2e,ECO on the routed database,4.9,0.0,9.8,0,0,
run18_check_stack_grid,665e2eb,ECO on the routed database,5.7,0.0,10.0,0,0,
run18_check_stack_grid (last ECO round),4323614,ECO on the routed database,16.0,0.0,10.1,0,0,
run19_fill_port_register,87d847b,ECO on the routed database,5.3,0.0,5.8,0,0,
run20_port_buffers,15488d8,ECO on the routed database,4.9,0.0,5.2,0,0,49893
run21_die_goal,f8191f3,ECO on the routed database,7.6,0.0,11.3,0,0,49634
run23b_scan_by_gate,before 55a8c09 (not kept),ECO on the routed database (stopped),-202.4,-505.7,10.0,16466,,
run23_sram_lead,before 55a8c09 (feed chosen at SS only),threshold voltage recovery,5.0,0.0,9.3,1858,0,
run24_fast_lead,1bcbb96,threshold voltage recovery,5.0,0.0,10.5,1559,0,
run25_cut_resistance,1fccac2,hand-off views (run24's layout rebuilt unchanged),5.0,0.0,10.5,1559,0,
