name,figure,value
channel_encoder,bench_family_change_idle_cycles,977
channel_encoder,bench_ldpc_bg1_cycles,291
channel_encoder,bench_output_bubble_cycles,0
channel_encoder,bench_traffic_end_ns,112068
channel_encoder,bench_traffic_start_ns,3179
channel_encoder,cell_area_um2,28196
channel_encoder,core_area_um2,77078.6
channel_encoder,die_area_um2,79517.3
channel_encoder,excepted_endpoints,63410
channel_encoder,exceptions,15
channel_encoder,hold_slack_ns,-0.004276
channel_encoder,max_delays_ns,1
channel_encoder,period_ns,1
channel_encoder,power_mw,93.7615
channel_encoder,setup_slack_ns,0.007266
channel_encoder,synth_cells,164811
channel_encoder,timed_endpoints,154025
channel_encoder,wire_length_um,1.59205e+06
channel_encoder_eco,bench_family_change_idle_cycles,977
channel_encoder_eco,bench_ldpc_bg1_cycles,291
channel_encoder_eco,bench_output_bubble_cycles,0
channel_encoder_eco,bench_traffic_end_ns,112068
channel_encoder_eco,bench_traffic_start_ns,3179
channel_encoder_eco,cell_area_um2,28196.6
channel_encoder_eco,core_area_um2,77078.6
channel_encoder_eco,die_area_um2,79517.3
channel_encoder_eco,excepted_endpoints,63410
channel_encoder_eco,exceptions,15
channel_encoder_eco,hold_slack_ns,-0.004276
channel_encoder_eco,max_delays_ns,1
channel_encoder_eco,period_ns,1
channel_encoder_eco,power_mw,93.7477
channel_encoder_eco,setup_slack_ns,0.007011
channel_encoder_eco,synth_cells,164811
channel_encoder_eco,timed_endpoints,154025
channel_encoder_eco,wire_length_um,1.58983e+06
