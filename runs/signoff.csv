name,figure,value
rpm_slice,bench_cycles,10925
rpm_slice,bench_lookup_rate,4
rpm_slice,bench_lookup_rate_lower,4
rpm_slice,bench_lookup_rate_upper,4
rpm_slice,bench_mixed_end_ns,8797
rpm_slice,bench_mixed_start_ns,5241
rpm_slice,cell_area_um2,4181.35
rpm_slice,core_area_um2,23287.9
rpm_slice,die_area_um2,23951.8
rpm_slice,excepted_endpoints,0
rpm_slice,exceptions,2
rpm_slice,hold_slack_ns,0.009697
rpm_slice,period_ns,0.889
rpm_slice,power_mw,60.2904
rpm_slice,setup_slack_ns,0.043148
rpm_slice,synth_cells,22339
rpm_slice,timed_endpoints,23278
rpm_slice,wire_length_um,261073
rpm_slice_1200,bench_cycles,10925
rpm_slice_1200,bench_lookup_rate,4
rpm_slice_1200,bench_lookup_rate_lower,4
rpm_slice_1200,bench_lookup_rate_upper,4
rpm_slice_1200,bench_mixed_end_ns,8797
rpm_slice_1200,bench_mixed_start_ns,5241
rpm_slice_1200,cell_area_um2,4145.91
rpm_slice_1200,core_area_um2,23287.9
rpm_slice_1200,die_area_um2,23951.8
rpm_slice_1200,excepted_endpoints,0
rpm_slice_1200,exceptions,2
rpm_slice_1200,hold_slack_ns,0.010023
rpm_slice_1200,period_ns,0.833
rpm_slice_1200,power_mw,62.2494
rpm_slice_1200,setup_slack_ns,0.020605
rpm_slice_1200,synth_cells,22186
rpm_slice_1200,timed_endpoints,23278
rpm_slice_1200,wire_length_um,263245
rpm_top,bench_cycles,10925
rpm_top,bench_lookup_rate,4
rpm_top,bench_lookup_rate_lower,4
rpm_top,bench_lookup_rate_upper,4
rpm_top,bench_mixed_end_ns,8797
rpm_top,bench_mixed_start_ns,5241
rpm_top,cell_area_um2,3375.56
rpm_top,core_area_um2,250657
rpm_top,die_area_um2,250772
rpm_top,excepted_endpoints,474
rpm_top,exceptions,15
rpm_top,hold_slack_ns,0.009305
rpm_top,max_delays_ns,10.889
rpm_top,period_ns,0.889
rpm_top,power_mw,495.419
rpm_top,setup_slack_ns,0
rpm_top,synth_cells,14419
rpm_top,timed_endpoints,17266
rpm_top,wire_length_um,526739
rpm_top_1200,bench_cycles,10925
rpm_top_1200,bench_lookup_rate,4
rpm_top_1200,bench_lookup_rate_lower,4
rpm_top_1200,bench_lookup_rate_upper,4
rpm_top_1200,bench_mixed_end_ns,8797
rpm_top_1200,bench_mixed_start_ns,5241
rpm_top_1200,cell_area_um2,3297.09
rpm_top_1200,core_area_um2,250657
rpm_top_1200,die_area_um2,250772
rpm_top_1200,excepted_endpoints,474
rpm_top_1200,exceptions,15
rpm_top_1200,hold_slack_ns,0.004193
rpm_top_1200,max_delays_ns,10.833
rpm_top_1200,period_ns,0.833
rpm_top_1200,power_mw,512.176
rpm_top_1200,setup_slack_ns,0
rpm_top_1200,synth_cells,14841
rpm_top_1200,timed_endpoints,17264
rpm_top_1200,wire_length_um,498663
rpm_top_eco_a,bench_cycles,10925
rpm_top_eco_a,bench_lookup_rate,4
rpm_top_eco_a,bench_lookup_rate_lower,4
rpm_top_eco_a,bench_lookup_rate_upper,4
rpm_top_eco_a,bench_mixed_end_ns,8797
rpm_top_eco_a,bench_mixed_start_ns,5241
rpm_top_eco_a,cell_area_um2,3375.56
rpm_top_eco_a,core_area_um2,250657
rpm_top_eco_a,die_area_um2,250772
rpm_top_eco_a,eco_changes,322
rpm_top_eco_a,excepted_endpoints,474
rpm_top_eco_a,exceptions,15
rpm_top_eco_a,hold_slack_ns,0.009332
rpm_top_eco_a,max_delays_ns,10.889
rpm_top_eco_a,period_ns,0.889
rpm_top_eco_a,power_mw,495.428
rpm_top_eco_a,setup_slack_ns,0
rpm_top_eco_a,synth_cells,14419
rpm_top_eco_a,timed_endpoints,17266
rpm_top_eco_a,wire_length_um,526740
rpm_top_eco_ab,bench_cycles,10925
rpm_top_eco_ab,bench_lookup_rate,4
rpm_top_eco_ab,bench_lookup_rate_lower,4
rpm_top_eco_ab,bench_lookup_rate_upper,4
rpm_top_eco_ab,bench_mixed_end_ns,8797
rpm_top_eco_ab,bench_mixed_start_ns,5241
rpm_top_eco_ab,cell_area_um2,3388.45
rpm_top_eco_ab,core_area_um2,250657
rpm_top_eco_ab,die_area_um2,250772
rpm_top_eco_ab,eco_changes,959
rpm_top_eco_ab,excepted_endpoints,474
rpm_top_eco_ab,exceptions,15
rpm_top_eco_ab,hold_slack_ns,0.009332
rpm_top_eco_ab,max_delays_ns,10.889
rpm_top_eco_ab,period_ns,0.889
rpm_top_eco_ab,power_mw,495.449
rpm_top_eco_ab,setup_slack_ns,0
rpm_top_eco_ab,synth_cells,14419
rpm_top_eco_ab,timed_endpoints,17266
rpm_top_eco_ab,wire_length_um,543281
rpm_top_eco_b,bench_cycles,10925
rpm_top_eco_b,bench_lookup_rate,4
rpm_top_eco_b,bench_lookup_rate_lower,4
rpm_top_eco_b,bench_lookup_rate_upper,4
rpm_top_eco_b,bench_mixed_end_ns,8797
rpm_top_eco_b,bench_mixed_start_ns,5241
rpm_top_eco_b,cell_area_um2,3388.45
rpm_top_eco_b,core_area_um2,250657
rpm_top_eco_b,die_area_um2,250772
rpm_top_eco_b,eco_changes,637
rpm_top_eco_b,excepted_endpoints,474
rpm_top_eco_b,exceptions,15
rpm_top_eco_b,hold_slack_ns,0.009305
rpm_top_eco_b,max_delays_ns,10.889
rpm_top_eco_b,period_ns,0.889
rpm_top_eco_b,power_mw,495.44
rpm_top_eco_b,setup_slack_ns,0
rpm_top_eco_b,synth_cells,14419
rpm_top_eco_b,timed_endpoints,17266
rpm_top_eco_b,wire_length_um,543280
