name,figure,value
bb_channel,bench_cycles,65949
bb_channel,bench_missed_samples,0
bb_channel,cell_area_um2,437348
bb_channel,core_area_um2,1.05326e+06
bb_channel,die_area_um2,1.13162e+06
bb_channel,excepted_endpoints,0
bb_channel,exceptions,2
bb_channel,hold_slack_ns,0.092804
bb_channel,period_ns,7.519
bb_channel,power_mw,10.4806
bb_channel,setup_slack_ns,0.309984
bb_channel,synth_cells,17064
bb_channel,timed_endpoints,25154
bb_channel,wire_length_um,1.74087e+06
bb_channel_rev1,bench_cycles,65949
bb_channel_rev1,bench_missed_samples,0
bb_channel_rev1,cell_area_um2,430563
bb_channel_rev1,core_area_um2,1.05326e+06
bb_channel_rev1,die_area_um2,1.13162e+06
bb_channel_rev1,excepted_endpoints,0
bb_channel_rev1,exceptions,2
bb_channel_rev1,hold_slack_ns,0.078517
bb_channel_rev1,period_ns,7.519
bb_channel_rev1,power_mw,10.061
bb_channel_rev1,setup_slack_ns,0.562249
bb_channel_rev1,synth_cells,16745
bb_channel_rev1,timed_endpoints,25146
bb_channel_rev1,wire_length_um,1.60575e+06
bb_top,bench_update_cycles,2044
bb_top,cell_area_um2,531479
bb_top,core_area_um2,6.75758e+06
bb_top,die_area_um2,6.81425e+06
bb_top,excepted_endpoints,166
bb_top,exceptions,15
bb_top,hold_slack_ns,0.045886
bb_top,max_delays_ns,7.519
bb_top,period_ns,7.519
bb_top,power_mw,59.5752
bb_top,setup_slack_ns,0.551243
bb_top,synth_cells,21125
bb_top,timed_endpoints,25559
bb_top,wire_length_um,2.80446e+06
bb_top_rev1,bench_update_cycles,2044
bb_top_rev1,cell_area_um2,538666
bb_top_rev1,core_area_um2,6.75758e+06
bb_top_rev1,die_area_um2,6.81425e+06
bb_top_rev1,excepted_endpoints,166
bb_top_rev1,exceptions,15
bb_top_rev1,hold_slack_ns,0.088893
bb_top_rev1,max_delays_ns,7.519
bb_top_rev1,period_ns,7.519
bb_top_rev1,power_mw,57.507
bb_top_rev1,setup_slack_ns,0.444963
bb_top_rev1,synth_cells,21078
bb_top_rev1,timed_endpoints,25564
bb_top_rev1,wire_length_um,2.76489e+06
