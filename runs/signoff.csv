name,figure,value
dre_top,bench_ca_cmds_per_kcycle,2000
dre_top,bench_cycles,22039
dre_top,bench_dfi_mbytes_per_s,12800
dre_top,cell_area_um2,9434.89
dre_top,core_area_um2,21298.5
dre_top,die_area_um2,21947
dre_top,excepted_endpoints,1648
dre_top,exceptions,28
dre_top,hold_slack_ns,0.011279
dre_top,max_delays_ns,2.25
dre_top,period_ns,1.25
dre_top,power_mw,54.9038
dre_top,setup_slack_ns,0.178786
dre_top,synth_cells,51496
dre_top,timed_endpoints,53551
dre_top,wire_length_um,337320
dre_top-4266,bench_ca_cmds_per_kcycle,2000
dre_top-4266,bench_cycles,25542
dre_top-4266,bench_dfi_mbytes_per_s,17066
dre_top-4266,cell_area_um2,9485.6
dre_top-4266,core_area_um2,21298.5
dre_top-4266,die_area_um2,21947
dre_top-4266,excepted_endpoints,1650
dre_top-4266,exceptions,28
dre_top-4266,hold_slack_ns,0.016195
dre_top-4266,max_delays_ns,1.9375
dre_top-4266,period_ns,0.9375
dre_top-4266,power_mw,65.9863
dre_top-4266,setup_slack_ns,0.007491
dre_top-4266,synth_cells,52327
dre_top-4266,timed_endpoints,53563
dre_top-4266,wire_length_um,337943
dre_top-4266-north,bench_ca_cmds_per_kcycle,2000
dre_top-4266-north,bench_cycles,25542
dre_top-4266-north,bench_dfi_mbytes_per_s,17066
dre_top-4266-north,cell_area_um2,9545.06
dre_top-4266-north,core_area_um2,21298.5
dre_top-4266-north,die_area_um2,21947
dre_top-4266-north,excepted_endpoints,1650
dre_top-4266-north,exceptions,28
dre_top-4266-north,hold_slack_ns,0.013379
dre_top-4266-north,max_delays_ns,1.9375
dre_top-4266-north,period_ns,0.9375
dre_top-4266-north,power_mw,65.8216
dre_top-4266-north,setup_slack_ns,0.081921
dre_top-4266-north,synth_cells,52327
dre_top-4266-north,timed_endpoints,53563
dre_top-4266-north,wire_length_um,337448
