run,level,commit,stage,cells,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,record
p1,icf_partition,e90be67,placement,16538,58.0,-46.0,-540,44 (ideal clock),34% of gcells over capacity (worst 411%),not routed,47460,runs/p1_partition_first_placement.rst
p2,icf_partition,1cab203,global route,20496,56.5,+20.4 (placed) / -320 (global route),0 (placed) / -33700 (global route),25 (ideal clock),73 tracks on 73 gcell edges,not routed,49636,runs/p2_partition_channel_fences.rst
t1,silverbell_icf,affcd6c,placement,33319,n/a,-1609,-3286000,19 (ideal clock),0 (global route),not routed,464580,runs/t1_top_first_placement.rst
p3,icf_partition,d025388,global route,26410,58.1,-12.7 (placed) / -299.1 (global route),-27 (placed) / -121118 (global route),+4.8 (fast),676 tracks on 579 gcell edges,not routed,49636,runs/p3_partition_scan_clock_groute.rst
t2,silverbell_icf,128bbc2,global route,55117,n/a,-454 (global route),-585000 (global route),+15 (fast),0,not routed,464580,runs/t2_top_clock_groute.rst
p4,icf_partition,c8dc20b,global route,26280,58.4,-208.1 (global route),-65222 (global route),+4.9 (fast),1054 tracks,not routed,49636,runs/p4_partition_macro_clock.rst
p5,icf_partition,5166093,global route,25205,58.3,-155.9 (global route),-63343 (global route),-29.2 (fast),1733 tracks,not routed,49636,runs/p4_partition_macro_clock.rst
t3,silverbell_icf,2e4f36e,global route,41325,n/a,-38.2 (placed) / -339.8 (global route),-2060 (placed) / -568000 (global route),+15.1 (fast),0,not routed,464580,runs/t3_top_fenced_bands.rst
p6,icf_partition,4df04a2,global route,21267,57.5,-69.4 (global route),-5054 (global route),+7.2 (fast),654 tracks,not routed,49636,runs/p6_partition_compare_at_response.rst
p7,icf_partition,134436a,detailed route (failed),21602,57.5,-144.1 (global route),-12172 (global route),+9.0 (fast),17 tracks (13847 over 115%),8059 router violations,49636,runs/p6_partition_compare_at_response.rst
t4,silverbell_icf,7f84a89,placement,39383,n/a,-106.7 (placed),n/a,+19.4 (ideal clock),n/a,not routed,481772,runs/t4_top_registered_grant.rst
p8,icf_partition,44d8b2c,detailed route (sample),n/a,57.1,-173.6 (global route),n/a,+9.5 (fast),0 tracks (17189 over 115%),140 router violations after 10 rounds; extraction stopped on 54 shorts,49636,runs/p8_partition_tag_pairs.rst
t4a,silverbell_icf,10086cf,placement,n/a,n/a,-208.0,n/a,n/a,n/a,not routed,481772,runs/t4a_top_head_selects.rst
t4b,silverbell_icf,2faf02b,placement,n/a,n/a,-170.6,n/a,n/a,n/a,not routed,481772,runs/t4a_top_head_selects.rst
t5,silverbell_icf,d84b560 + this flow,GDS (ECO stage),62864,84.5,-289.0 (routed) / -200.1 (sign-off SS func),-527354 (routed),+1.2 (fast routed) / -25.1 (sign-off rail_off),0,0 router violations (sign-off routing PASS),481772,runs/t5_top_routed.rst
p9,icf_partition,fb75f8f,detailed route + ECO (GDS and views),22749,57.6,-174.9 (extracted) / -162.2 (sign-off SS),-4359 (extracted),+2.3 (fast),1 track at the global route stage / 0 in the route stage's own global route,96 router violations after the ECO (102 after routing; sign-off 115),49636,runs/p9_partition_routed.rst
p10,icf_partition,315e1bb + this flow,detailed route + ECO (GDS and views),23175,57.6,+12.5 (extracted) / +2.6 (sign-off SS),0 (extracted),+8.0 (fast) / +7.5 (sign-off FF),2 tracks at the global route stage,0 router violations (sign-off routing PASS),49636,runs/p10_partition_channel_mouth.rst
t6,silverbell_icf,3ac6154 + this flow,GDS (ECO stage),n/a,n/a,-188.0 (placed) / -244.0 (routed) / -239.0 (sign-off SS func),-187.5 ns (routed),+2.0 (fast routed) / +3.6 (whole sign-off),0 before repair at global route,0 router violations,481772,runs/t6_top_spine.rst
p11,icf_partition,fdf3a6c,detailed route + ECO (GDS and views),23175,57.6,+12.5 (extracted),0 (extracted),+8.0 (fast),2 tracks at the global route stage,0 router violations,49636,runs/p11_partition_drop.rst
p11a,icf_partition,fdf3a6c + tag straps,detailed route + ECO,n/a,n/a,-19.2 (extracted) / -20.6 (sign-off SS),n/a,+8.1 (fast),0,0 router violations after the ECO; drop 0.594% VDD / 0.593% VSS,49636,runs/p11_partition_drop.rst
t7e,silverbell_icf,9bca9ad,GDS (ECO stage),68060 (global route),n/a,-85.9 (placed) / -255.6 (global route) / -222.3 (routed) / -222.8 (sign-off SS func),-379270 (routed),+15.3 slow / +10.2 fast (routed),186 before the repairs' reroute,0 router violations after call 1,481772,runs/t7_top_buses.rst
t7k,silverbell_icf,138fe52,detailed route (stopped),n/a,n/a,-145.3 (placed) / -334.6 (global route),-389888 (global route),+35.6 (global route),3981 before the repairs' reroute,280 to 330 router violations after 23 iterations (stopped),481772,runs/t7_top_buses.rst
p12b,icf_partition,fdf3a6c + grid change (not kept),detailed route + ECO,n/a,n/a,-195.3 (global route) / -87.3 (extracted),-13500 (extracted),+7.2 (fast),0,159 router violations after the ECO; drop 0.350% VDD / 0.428% VSS,49636,runs/p11_partition_drop.rst
t8,silverbell_icf,39e0e5a without the fast-corner guard,GDS (ECO stage),n/a,n/a,-38.8 (placed) / -243.9 (tree) / -224.6 (global route) / -185.4 (routed),-130039 (routed),+28.7 slow / +15.0 fast (routed),7422 before the repairs' reroute,0 router markers after the ECO stage,481772,runs/t8_top_port_budgets.rst
t9,silverbell_icf,39e0e5a,detailed route (stopped),n/a,n/a,-38.8 (placed) / -224.6 (global route),-221340 (global route),+36.6 slow / +14.7 fast (global route),7422 before the repairs' reroute,not routed (matched t8),481772,runs/t8_top_port_budgets.rst
e1,silverbell_icf,39e0e5a + M6-M7 on long bus nets (not kept),global route,n/a,n/a,-38.8 (placed) / -292.0 (tree) / -280.1 (global route),-275792 (global route),+33.2 slow / +15.0 fast (global route),14680 before the repairs' reroute,not routed,481772,runs/t8_top_port_budgets.rst
t10,silverbell_icf,7e769ab,GDS (ECO stage),n/a,n/a,-38.8 (placed) / -253.7 (tree) / -227.1 (global route) / -182.3 (routed),-164140 (routed),+26.8 slow / +11.9 fast (routed),7829 before the repairs' reroute,29 router markers after the ECO stage,481772,runs/t8_top_port_budgets.rst
t11,silverbell_icf,a7b3bf9,placement,n/a,84.4,-0.2 (placed),-0.2 (placed),n/a (ideal clock),n/a,not routed,481772,runs/t11_top_arbiter_selects.rst
t12,silverbell_icf,a7b3bf9,detailed route (stopped),n/a,n/a,-0.2 (placed) / -200.3 (tree) / -236.9 (global route),-250915 (global route),+33.4 slow / +15.0 fast (global route),3270 before the repairs' reroute,not routed (stopped: views without wires),481772,runs/t11_top_arbiter_selects.rst
t13,silverbell_icf,8ffd560,GDS (ECO stage),n/a,n/a,-15.3 (placed) / -250.5 (tree) / -219.2 (global route) / -257.5 (routed),-326528 (routed),-2.6 slow / -8.7 fast (routed),n/a,36 router markers after the ECO stage,481772,runs/t11_top_arbiter_selects.rst
t14,silverbell_icf,8c8caff,GDS (ECO stage),62070,n/a,-32.9 (placed) / -335.1 (tree) / -216.1 (global route) / -230.6 (routed),-309557 (routed),+35.2 slow / +2.2 fast (routed),1473 before the repairs' reroute,0 router markers after the ECO stage,481772,runs/t11_top_arbiter_selects.rst
t15,silverbell_icf,5ebc1a3,GDS (ECO stage),n/a,n/a,-32.9 (placed) / -335.1 (tree) / -216.1 (global route) / -230.6 (routed),-309557 (routed),+35.2 slow / +2.2 fast (routed),3 tracks at global route,0 router markers after the ECO stage,481772,runs/t15_top_routing_capacity.rst
e2,silverbell_icf,5ebc1a3 + texture on M4-M7 (not kept),global route,n/a,n/a,-247.6 (global route),-352971 (global route),+34.0 slow (global route),40 tracks,not routed,481772,runs/t15_top_routing_capacity.rst
e3,silverbell_icf,5ebc1a3 + texture and broadcast on M4-M7 (not kept),global route,n/a,n/a,-366.7 (global route),-448829 (global route),+32.1 slow (global route),1 track,not routed,481772,runs/t15_top_routing_capacity.rst
e4,silverbell_icf,5ebc1a3 + texture on M6-M7 and the spine's M6 capacity cut by 0.9 (not kept),global route,n/a,n/a,-286.9 (global route),-386865 (global route),+35.3 slow (global route),43038 tracks,not routed,481772,runs/t15_top_routing_capacity.rst
e5,silverbell_icf,e4 + texture repeaters 180 um apart (not kept),global route,n/a,n/a,-367.6 (global route),-471396 (global route),+18.8 slow (global route),37231 tracks,not routed,481772,runs/t15_top_routing_capacity.rst
e6,silverbell_icf,5ebc1a3 + M2 0.6 and M3 0.4 set aside (not kept),global route,n/a,n/a,-265.8 (global route),-364894 (global route),+37.1 slow (global route),6183 tracks of the shares (0 edges short of tracks),not routed,481772,runs/t15_top_routing_capacity.rst
e7,silverbell_icf,5ebc1a3 + M2 0.6 M3 0.4 M4-M7 0.15 set aside,GDS (ECO stage),n/a,n/a,-32.9 (placed) / -209.8 (tree) / -188.5 (global route) / -150.3 (routed),-294387 (routed),+40.2 slow / +1.0 fast (routed),19271 tracks of the shares (0 edges short of tracks),0 router markers after the ECO stage,481772,runs/t15_top_routing_capacity.rst
e8,silverbell_icf,5ebc1a3 + M2 0.7 M3 0.5 M4-M7 0.3 set aside (not kept),global route,n/a,n/a,-269.7 (global route),-357607 (global route),+28.0 slow (global route),120889 tracks of the shares (0 edges short of tracks),not routed,481772,runs/t15_top_routing_capacity.rst
t16,silverbell_icf,6c8dcf1,GDS (ECO stage),n/a,n/a,-32.9 (placed) / -209.8 (tree) / -188.5 (global route) / -150.3 (routed),-294387 (routed),+40.2 slow / +1.7 fast (routed),19271 tracks of the shares (0 edges short of tracks),0 router markers after the ECO stage,481772,runs/t15_top_routing_capacity.rst
t17,silverbell_icf,6c8dcf1 + handshake length bound + start registers (bound not kept),GDS (ECO stage),n/a,n/a,-32.9 (placed) / -215.9 (tree) / -193.4 (global route) / -171.8 (routed),-275849 (routed),+30.3 slow / +2.0 fast (routed),n/a,0 router markers after the ECO stage,481772,runs/t15_top_routing_capacity.rst
t18,silverbell_icf,14af32f,GDS (ECO stage),64574,n/a,-32.9 (placed) / -209.8 (tree) / -188.5 (global route) / -124.1 (routed),-277190 (routed),+30.2 slow / +3.8 fast (routed),19271 tracks of the shares (0 edges short of tracks),0 router markers after the ECO stage,481772,runs/t15_top_routing_capacity.rst
t19,silverbell_icf,37a8eba,GDS (ECO stage),64574,n/a,-32.9 (placed) / -209.8 (tree) / -188.5 (global route) / -124.1 (routed),-277190 (routed),+30.2 slow / +3.8 fast (routed),19271 tracks of the shares (0 edges short of tracks),0 router markers after the ECO stage,481772,runs/t15_top_routing_capacity.rst
t20,silverbell_icf,37a8eba + zoned grid,GDS (ECO stage),n/a,n/a,-225.3 (global route) / -140.7 (routed),-322280 (routed),+22.8 slow / +1.6 fast (routed),n/a,0 router markers after the ECO stage,481772,runs/t15_top_routing_capacity.rst
t21,silverbell_icf,82d3072,GDS (ECO stage),62801,n/a,-237.1 (tree) / -225.3 (global route) / -140.8 (routed),-322125 (routed),+22.8 slow / +1.6 fast (routed),n/a,0 router markers after the ECO stage,481772,runs/t15_top_routing_capacity.rst
t23,silverbell_icf,5ad0827,GDS (ECO stage),62801,n/a,-237.1 (tree) / -225.3 (global route) / -141.6 (routed),-340039 (routed),+27.6 slow / +1.0 fast (routed),n/a,0 router markers after the ECO stage,481772,runs/t15_top_routing_capacity.rst
l1,silverbell_icf,0c848d4 + texture lanes,GDS (ECO stage),n/a,n/a,-234.1 (placed; inverters left in the spine) / -121.0 (tree) / -124.0 (global route) / -124.1 (routed),-203995 (routed),+0.8 fast (routed),n/a,0 router markers after the ECO stage,481772,runs/l1_top_texture_lanes.rst
l3,silverbell_icf,0c848d4 + lanes + x4 stage registers,GDS (ECO stage),n/a,n/a,-86.4 (placed) / -132.3 (tree) / -86.2 (global route) / -112.6 (routed),-185078 (routed),+1.0 fast (routed),n/a,0 router markers after the ECO stage,481772,runs/l1_top_texture_lanes.rst
l8,silverbell_icf,700c87c,GDS (ECO stage),55026,n/a,-228.8 (placed) / -239.8 (tree) / -256.0 (global route) / -168.7 (routed),-179329 (routed),+0.8 fast (routed),n/a,0 router markers after the ECO stage,481772,runs/l1_top_texture_lanes.rst
m1,silverbell_icf,ea0534b,GDS (ECO stage),54539,n/a,-83.0 (placed) / -157.8 (tree) / -122.7 (global route) / -99.3 (routed),-146108 (routed),+0.2 fast (routed),n/a,0 router markers after the ECO stage,481772,runs/l1_top_texture_lanes.rst
c1,silverbell_icf,e2592ce + constraints of a5326c4,GDS (ECO stage),n/a,n/a,-331.2 (placed) / -182.1 (routed; tree and global route figures not kept),-208795 (routed),+0.7 fast (routed),n/a,0 router violations on the final database,481772,runs/c1_top_ports_and_claims.rst
c2,silverbell_icf,e2592ce + a5326c4 + 3048b60,GDS (ECO stage),n/a,n/a,-331.2 (placed) / -220.0 (tree) / -199.9 (global route) / -149.8 (routed),-13373 (routed),+9.7 fast (routed),n/a,0 router violations on the final database,481772,runs/c1_top_ports_and_claims.rst
f1,silverbell_icf,d391975,GDS (ECO stage),n/a,n/a,-400.3 (placed) / -198.1 (tree) / -187.5 (global route) / -169.8 (routed),-48359 (routed),+0.3 fast (routed),n/a,0 router violations on the final database,481772,runs/c1_top_ports_and_claims.rst
g1,silverbell_icf,38d1d05 + a first tree-stage balance (not kept),GDS (ECO stage),57274,n/a,-755.7 (placed) / -578.5 (tree) / -439.1 (global route) / -346.9 (routed),-44072 (routed),+8.1 fast (routed),n/a,n/a,481772,runs/g1_top_clock_balance.rst
g3,silverbell_icf,a507991 + tree and ECO stage balance (not kept),GDS (ECO stage),60521,n/a,-114.2 (placed) / -169.5 (tree) / -145.4 (global route) / -173.2 (routed),-40446 (routed),+1.9 fast (routed),n/a,n/a,481772,runs/g1_top_clock_balance.rst
g4,silverbell_icf,dc8329d (its chains broke the scan ports; not kept),GDS (ECO stage),56209,n/a,-114.2 (placed) / -161.9 (tree) / -151.9 (global route) / -192.6 (routed),-41281 (routed),+0.6 fast (routed),n/a,0 router violations on the final database,481772,runs/g1_top_clock_balance.rst
g5,silverbell_icf,dc8329d with three balance passes (not kept),GDS (ECO stage),59108,n/a,-114.2 (placed) / -238.3 (tree) / -151.4 (routed),-111836 (routed),+0.3 fast (routed),n/a,n/a,481772,runs/g1_top_clock_balance.rst
g6,silverbell_icf,c0b9748,GDS (ECO stage),55309,n/a,-114.2 (placed) / -151.6 (tree) / -105.6 (routed),-49977 (routed),+0.4 fast (routed),n/a,0 router violations on the final database,481772,runs/g1_top_clock_balance.rst
g7,silverbell_icf,1683cdd (ECO stage on run g6's routed database),GDS (ECO stage),55423,n/a,-94.8 (routed) / -86.8 (routed; OpenROAD's extraction),-54804 (routed) / -37481 (OpenROAD's extraction),+1.0 fast and +8.1 slow (routed); +2.2 and +9.8 (OpenROAD's extraction),n/a,0 router violations on the final database,481772,runs/g7_top_clock_trim.rst
