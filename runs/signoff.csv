name,figure,value
icf_partition,bench_fill_cycles_per_line,5.09
icf_partition,bench_hit_bytes_per_cycle,64
icf_partition,bench_hit_latency_cycles,4
icf_partition,bench_peak_from_ns,974
icf_partition,bench_peak_to_ns,1537
icf_partition,bench_tex_latency_cycles,2
icf_partition,cell_area_um2,2973.08
icf_partition,core_area_um2,49636.3
icf_partition,die_area_um2,49636.3
icf_partition,excepted_endpoints,0
icf_partition,exceptions,4
icf_partition,hold_slack_ns,0.007547
icf_partition,period_ns,0.6666
icf_partition,power_mw,215.968
icf_partition,setup_slack_ns,0.002583
icf_partition,synth_cells,11318
icf_partition,timed_endpoints,21642
icf_partition,wire_length_um,758284
silverbell_icf,bench_fill_cycles_per_line,5.09
silverbell_icf,bench_hit_bytes_per_cycle,64
silverbell_icf,bench_hit_latency_cycles,4
silverbell_icf,bench_peak_from_ns,974
silverbell_icf,bench_peak_to_ns,1537
silverbell_icf,bench_tex_latency_cycles,2
silverbell_icf,cell_area_um2,9326.56
silverbell_icf,core_area_um2,481772
silverbell_icf,die_area_um2,482545
silverbell_icf,excepted_endpoints,2338
silverbell_icf,exceptions,35
silverbell_icf,hold_slack_ns,0.00093
silverbell_icf,max_delays_ns,4.466
silverbell_icf,period_ns,0.6666
silverbell_icf,power_mw,965.118
silverbell_icf,setup_slack_ns,-0.086603
silverbell_icf,synth_cells,28648
silverbell_icf,timed_endpoints,60322
silverbell_icf,wire_length_um,2.0239e+06
