run,level,commit,stage,cells,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,record
p1,icf_partition,e90be67,placement,16538,58.0,-46.0,-540,44 (ideal clock),34% of gcells over capacity (worst 411%),not routed,47460,runs/p1_partition_first_placement.rst
p2,icf_partition,1cab203,global route,20496,56.5,+20.4 (placed) / -320 (global route),0 (placed) / -33700 (global route),25 (ideal clock),73 tracks on 73 gcell edges,not routed,49636,runs/p2_partition_channel_fences.rst
t1,silverbell_icf,affcd6c,placement,33319,n/a,-1609,-3286000,19 (ideal clock),0 (global route),not routed,464580,runs/t1_top_first_placement.rst
