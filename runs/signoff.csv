name,figure,value
brodick_rmc,bench_hit_latency_cycles,8
brodick_rmc,bench_hit_requests_per_cycle,1.998
brodick_rmc,bench_passthrough_cycles,2
brodick_rmc,cell_area_um2,5670.09
brodick_rmc,core_area_um2,144140
brodick_rmc,die_area_um2,145989
brodick_rmc,excepted_endpoints,9281
brodick_rmc,exceptions,27
brodick_rmc,hold_slack_ns,-0.012954
brodick_rmc,max_delays_ns,1
brodick_rmc,period_ns,10
brodick_rmc,power_mw,219.2
brodick_rmc,setup_slack_ns,-0.288108
brodick_rmc,synth_cells,26817
brodick_rmc,timed_endpoints,35040
brodick_rmc,wire_length_um,925165
remap_bank,bench_hit_latency_cycles,8
remap_bank,bench_hit_requests_per_cycle,1.998
remap_bank,bench_passthrough_cycles,2
remap_bank,cell_area_um2,6233.8
remap_bank,core_area_um2,18202.8
remap_bank,die_area_um2,18802.4
remap_bank,excepted_endpoints,0
remap_bank,exceptions,1
remap_bank,hold_slack_ns,0.010044
remap_bank,period_ns,1
remap_bank,power_mw,45.933
remap_bank,setup_slack_ns,0.006627
remap_bank,synth_cells,40355
remap_bank,timed_endpoints,38229
remap_bank,wire_length_um,305063
