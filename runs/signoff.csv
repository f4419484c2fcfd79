name,figure,value
porgy_vfe,bench_channels_per_cycle,8
porgy_vfe,bench_cycles_per_point,6.876
porgy_vfe,bench_idle_end_ns,51265.1
porgy_vfe,bench_idle_start_ns,47265.1
porgy_vfe,bench_load_end_ns,46946.9
porgy_vfe,bench_load_start_ns,4701.9
porgy_vfe,cell_area_um2,6027.4
porgy_vfe,core_area_um2,136687
porgy_vfe,die_area_um2,136932
porgy_vfe,die_aspect_ratio,1.50009
porgy_vfe,excepted_endpoints,1056
porgy_vfe,exceptions,14
porgy_vfe,hold_slack_ns,0.00941
porgy_vfe,max_delays_ns,1
porgy_vfe,period_ns,1
porgy_vfe,power_mw,175.229
porgy_vfe,setup_slack_ns,0.032525
porgy_vfe,synth_cells,23932
porgy_vfe,tile_cycle_margin,2.124
porgy_vfe,timed_endpoints,33970
porgy_vfe,wire_length_um,592120
porgy_vfe_metal,bench_channels_per_cycle,8
porgy_vfe_metal,bench_cycles_per_point,6.876
porgy_vfe_metal,bench_idle_end_ns,51265.1
porgy_vfe_metal,bench_idle_start_ns,47265.1
porgy_vfe_metal,bench_load_end_ns,46946.9
porgy_vfe_metal,bench_load_start_ns,4701.9
porgy_vfe_metal,cell_area_um2,5894.91
porgy_vfe_metal,core_area_um2,136687
porgy_vfe_metal,die_area_um2,136932
porgy_vfe_metal,die_aspect_ratio,1.50009
porgy_vfe_metal,excepted_endpoints,1056
porgy_vfe_metal,exceptions,14
porgy_vfe_metal,hold_slack_ns,0.011864
porgy_vfe_metal,max_delays_ns,1
porgy_vfe_metal,period_ns,1
porgy_vfe_metal,power_mw,174.909
porgy_vfe_metal,setup_slack_ns,0.024383
porgy_vfe_metal,synth_cells,23913
porgy_vfe_metal,tile_cycle_margin,2.124
porgy_vfe_metal,timed_endpoints,33970
porgy_vfe_metal,wire_length_um,597075
vfe_bank,bench_channels_per_cycle,8
vfe_bank,bench_cycles_per_point,6.876
vfe_bank,bench_idle_end_ns,51265.1
vfe_bank,bench_idle_start_ns,47265.1
vfe_bank,bench_load_end_ns,46946.9
vfe_bank,bench_load_start_ns,4701.9
vfe_bank,cell_area_um2,2506.67
vfe_bank,core_area_um2,17393.2
vfe_bank,die_area_um2,17465.4
vfe_bank,excepted_endpoints,0
vfe_bank,exceptions,2
vfe_bank,hold_slack_ns,0.006418
vfe_bank,period_ns,1
vfe_bank,power_mw,35.4558
vfe_bank,setup_slack_ns,0.042424
vfe_bank,synth_cells,13894
vfe_bank,timed_endpoints,14288
vfe_bank,wire_length_um,177317
vfe_encoder,bench_channels_per_cycle,8
vfe_encoder,bench_cycles_per_point,6.876
vfe_encoder,bench_idle_end_ns,51265.1
vfe_encoder,bench_idle_start_ns,47265.1
vfe_encoder,bench_load_end_ns,46946.9
vfe_encoder,bench_load_start_ns,4701.9
vfe_encoder,cell_area_um2,3241.98
vfe_encoder,core_area_um2,10541.3
vfe_encoder,die_area_um2,10585.1
vfe_encoder,excepted_endpoints,0
vfe_encoder,exceptions,2
vfe_encoder,hold_slack_ns,0.009863
vfe_encoder,period_ns,1
vfe_encoder,power_mw,15.6756
vfe_encoder,setup_slack_ns,0.018241
vfe_encoder,synth_cells,18311
vfe_encoder,timed_endpoints,15152
vfe_encoder,wire_length_um,177274
