name,figure,value
dre_top,bench_ca_cmds_per_kcycle,2000
dre_top,bench_cycles,22191
dre_top,bench_dfi_mbytes_per_s,12800
dre_top,cell_area_um2,9211.29
dre_top,core_area_um2,21298.5
dre_top,die_area_um2,21947
dre_top,excepted_endpoints,1644
dre_top,exceptions,28
dre_top,hold_slack_ns,0.015744
dre_top,max_delays_ns,2.25
dre_top,period_ns,1.25
dre_top,power_mw,54.3685
dre_top,setup_slack_ns,0.168918
dre_top,synth_cells,51132
dre_top,timed_endpoints,52790
dre_top,wire_length_um,321836
dre_top-4266,bench_ca_cmds_per_kcycle,2000
dre_top-4266,bench_cycles,25499
dre_top-4266,bench_dfi_mbytes_per_s,17066
dre_top-4266,cell_area_um2,9300
dre_top-4266,core_area_um2,21298.5
dre_top-4266,die_area_um2,21947
dre_top-4266,excepted_endpoints,1646
dre_top-4266,exceptions,28
dre_top-4266,hold_slack_ns,0.013051
dre_top-4266,max_delays_ns,1.9375
dre_top-4266,period_ns,0.9375
dre_top-4266,power_mw,65.2507
dre_top-4266,setup_slack_ns,0.072738
dre_top-4266,synth_cells,51231
dre_top-4266,timed_endpoints,52802
dre_top-4266,wire_length_um,332295
dre_top-4266-eco2,bench_ca_cmds_per_kcycle,2000
dre_top-4266-eco2,bench_cycles,25499
dre_top-4266-eco2,bench_dfi_mbytes_per_s,17066
dre_top-4266-eco2,cell_area_um2,9300
dre_top-4266-eco2,core_area_um2,21298.5
dre_top-4266-eco2,die_area_um2,21947
dre_top-4266-eco2,excepted_endpoints,1648
dre_top-4266-eco2,exceptions,28
dre_top-4266-eco2,hold_slack_ns,0.013084
dre_top-4266-eco2,max_delays_ns,1.9375
dre_top-4266-eco2,period_ns,0.9375
dre_top-4266-eco2,power_mw,65.2535
dre_top-4266-eco2,setup_slack_ns,0.072738
dre_top-4266-eco2,synth_cells,51272
dre_top-4266-eco2,timed_endpoints,52808
dre_top-4266-eco2,wire_length_um,332552
dre_top-4266-north,bench_ca_cmds_per_kcycle,2000
dre_top-4266-north,bench_cycles,25499
dre_top-4266-north,bench_dfi_mbytes_per_s,17066
dre_top-4266-north,cell_area_um2,9368
dre_top-4266-north,core_area_um2,21298.5
dre_top-4266-north,die_area_um2,21947
dre_top-4266-north,excepted_endpoints,1648
dre_top-4266-north,exceptions,28
dre_top-4266-north,hold_slack_ns,0.015913
dre_top-4266-north,max_delays_ns,1.9375
dre_top-4266-north,period_ns,0.9375
dre_top-4266-north,power_mw,65.7297
dre_top-4266-north,setup_slack_ns,0.102911
dre_top-4266-north,synth_cells,51272
dre_top-4266-north,timed_endpoints,52814
dre_top-4266-north,wire_length_um,331229
dre_top-eco1,bench_ca_cmds_per_kcycle,2000
dre_top-eco1,bench_cycles,22191
dre_top-eco1,bench_dfi_mbytes_per_s,12800
dre_top-eco1,cell_area_um2,9215.77
dre_top-eco1,core_area_um2,21298.5
dre_top-eco1,die_area_um2,21947
dre_top-eco1,excepted_endpoints,1646
dre_top-eco1,exceptions,28
dre_top-eco1,hold_slack_ns,0.016169
dre_top-eco1,max_delays_ns,2.25
dre_top-eco1,period_ns,1.25
dre_top-eco1,power_mw,54.3707
dre_top-eco1,setup_slack_ns,0.168918
dre_top-eco1,synth_cells,51149
dre_top-eco1,timed_endpoints,52802
dre_top-eco1,wire_length_um,322150
