name,figure,value
channel_encoder,bench_family_change_idle_cycles,971
channel_encoder,bench_ldpc_bg1_cycles,290
channel_encoder,bench_output_bubble_cycles,0
channel_encoder,bench_traffic_end_ns,114252
channel_encoder,bench_traffic_start_ns,3179
channel_encoder,cell_area_um2,27288.9
channel_encoder,core_area_um2,77078.6
channel_encoder,die_area_um2,79517.3
channel_encoder,excepted_endpoints,2440
channel_encoder,exceptions,14
channel_encoder,hold_slack_ns,0.003787
channel_encoder,max_delays_ns,1
channel_encoder,period_ns,1
channel_encoder,power_mw,92.6429
channel_encoder,setup_slack_ns,0.010736
channel_encoder,synth_cells,157775
channel_encoder,timed_endpoints,122488
channel_encoder,wire_length_um,1.56452e+06
channel_encoder_eco,bench_family_change_idle_cycles,971
channel_encoder_eco,bench_ldpc_bg1_cycles,290
channel_encoder_eco,bench_output_bubble_cycles,0
channel_encoder_eco,bench_traffic_end_ns,114252
channel_encoder_eco,bench_traffic_start_ns,3179
channel_encoder_eco,cell_area_um2,27290.6
channel_encoder_eco,core_area_um2,77078.6
channel_encoder_eco,die_area_um2,79517.3
channel_encoder_eco,excepted_endpoints,2440
channel_encoder_eco,exceptions,14
channel_encoder_eco,hold_slack_ns,0.003787
channel_encoder_eco,max_delays_ns,1
channel_encoder_eco,period_ns,1
channel_encoder_eco,power_mw,92.6171
channel_encoder_eco,setup_slack_ns,0.010736
channel_encoder_eco,synth_cells,157775
channel_encoder_eco,timed_endpoints,122488
channel_encoder_eco,wire_length_um,1.55976e+06
