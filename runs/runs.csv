run,level,commit,stage,cells,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,record
p1,icf_partition,e90be67,placement,16538,58.0,-46.0,-540,44 (ideal clock),34% of gcells over capacity (worst 411%),not routed,47460,runs/p1_partition_first_placement.rst
