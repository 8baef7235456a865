name,figure,value
fia_plane,bench_cycles,12202
fia_plane,bench_egress_pct,95.38
fia_plane,bench_ingress_pct,96.68
fia_plane,bench_realign_cycles,93
fia_plane,bench_tx_latency_ns,3
fia_plane,cell_area_um2,4550.68
fia_plane,core_area_um2,7371.59
fia_plane,die_area_um2,7751.49
fia_plane,excepted_endpoints,892
fia_plane,exceptions,18
fia_plane,hold_slack_ns,0.00832
fia_plane,max_delays_ns,9.3996
fia_plane,period_ns,1
fia_plane,power_mw,7.00234
fia_plane,setup_slack_ns,0.01336
fia_plane,synth_cells,21726
fia_plane,timed_endpoints,26702
fia_plane,wire_length_um,134278
