name,figure,value
hist_channel,bench_timestamps_per_cycle,1
hist_channel,cell_area_um2,3629.79
hist_channel,core_area_um2,9587.94
hist_channel,die_area_um2,9815.74
hist_channel,excepted_endpoints,0
hist_channel,exceptions,2
hist_channel,hold_slack_ns,0.010363
hist_channel,period_ns,0.943
hist_channel,power_mw,35.3501
hist_channel,setup_slack_ns,0.074467
hist_channel,synth_cells,21386
hist_channel,timed_endpoints,19004
hist_channel,wire_length_um,118203
zander_hist,bench_timestamps_per_cycle,1
zander_hist,cell_area_um2,3184.52
zander_hist,core_area_um2,120486
zander_hist,die_area_um2,122316
zander_hist,excepted_endpoints,2932
zander_hist,exceptions,16
zander_hist,hold_slack_ns,0.003606
zander_hist,max_delays_ns,13.443
zander_hist,period_ns,0.943
zander_hist,power_mw,287.342
zander_hist,setup_slack_ns,0.015041
zander_hist,synth_cells,10216
zander_hist,timed_endpoints,15725
zander_hist,wire_length_um,520980
