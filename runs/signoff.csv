name,figure,value
mcfe_chan,bench_alias_read_gbps,47.58
mcfe_chan,bench_allread_gbps,47.62
mcfe_chan,bench_allwrite_gbps,43.16
mcfe_chan,bench_full_chan_from_ns,4561.7
mcfe_chan,bench_full_chan_to_ns,5310.8
mcfe_chan,bench_full_link_from_ns,1515.8
mcfe_chan,bench_full_link_to_ns,4094.8
mcfe_chan,bench_onechannel_write_beat_pct,41
mcfe_chan,bench_read_return_ns,11.668
mcfe_chan,bench_request_latency_ns,15.14
mcfe_chan,bench_sustained_gbps,47.3
mcfe_chan,cell_area_um2,5395.23
mcfe_chan,core_area_um2,8034.45
mcfe_chan,die_area_um2,8449.11
mcfe_chan,excepted_endpoints,172
mcfe_chan,exceptions,12
mcfe_chan,hold_slack_ns,0.010018
mcfe_chan,max_delays_ns,11.176
mcfe_chan,period_ns,1.176
mcfe_chan,power_mw,4.43166
mcfe_chan,setup_slack_ns,0.052752
mcfe_chan,synth_cells,27976
mcfe_chan,timed_endpoints,30234
mcfe_chan,wire_length_um,281839
mcfe_top,bench_alias_read_gbps,59.46
mcfe_top,bench_allread_gbps,59.52
mcfe_top,bench_allwrite_gbps,53.93
mcfe_top,bench_full_chan_from_ns,3676.6
mcfe_top,bench_full_chan_to_ns,4425.6
mcfe_top,bench_full_link_from_ns,1227.1
mcfe_top,bench_full_link_to_ns,3290.7
mcfe_top,bench_onechannel_write_beat_pct,32.6
mcfe_top,bench_read_return_ns,9.877
mcfe_top,bench_request_latency_ns,14.289
mcfe_top,bench_sustained_gbps,59.2
mcfe_top,cell_area_um2,15940.4
mcfe_top,core_area_um2,78579.9
mcfe_top,die_area_um2,79806
mcfe_top,excepted_endpoints,2088
mcfe_top,exceptions,16
mcfe_top,hold_slack_ns,0.013618
mcfe_top,max_delays_ns,10.941
mcfe_top,period_ns,0.941
mcfe_top,power_mw,306.279
mcfe_top,setup_slack_ns,0.047079
mcfe_top,synth_cells,53333
mcfe_top,timed_endpoints,105158
mcfe_top,wire_length_um,1.29111e+06
mcfe_top_eco,bench_alias_read_gbps,59.46
mcfe_top_eco,bench_allread_gbps,59.52
mcfe_top_eco,bench_allwrite_gbps,53.93
mcfe_top_eco,bench_full_chan_from_ns,3676.6
mcfe_top_eco,bench_full_chan_to_ns,4425.6
mcfe_top_eco,bench_full_link_from_ns,1227.1
mcfe_top_eco,bench_full_link_to_ns,3290.7
mcfe_top_eco,bench_onechannel_write_beat_pct,32.6
mcfe_top_eco,bench_read_return_ns,9.877
mcfe_top_eco,bench_request_latency_ns,14.289
mcfe_top_eco,bench_sustained_gbps,59.2
mcfe_top_eco,cell_area_um2,16171.5
mcfe_top_eco,core_area_um2,78579.9
mcfe_top_eco,die_area_um2,79806
mcfe_top_eco,excepted_endpoints,1512
mcfe_top_eco,exceptions,15
mcfe_top_eco,hold_slack_ns,0.010453
mcfe_top_eco,max_delays_ns,10.941
mcfe_top_eco,period_ns,0.941
mcfe_top_eco,power_mw,306.061
mcfe_top_eco,setup_slack_ns,0.055214
mcfe_top_eco,synth_cells,53382
mcfe_top_eco,timed_endpoints,105162
mcfe_top_eco,wire_length_um,1.25957e+06
