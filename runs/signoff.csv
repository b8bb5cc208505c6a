name,figure,value
sfd,bench_cycles_per_tile,2048
sfd,cell_area_um2,9637.16
sfd,core_area_um2,33872.3
sfd,die_area_um2,34721.4
sfd,excepted_endpoints,166
sfd,exceptions,8
sfd,hold_slack_ns,0.006458
sfd,max_delays_ns,0.943
sfd,period_ns,0.943
sfd,power_mw,156.274
sfd,setup_slack_ns,0.015301
sfd,synth_cells,42544
sfd,timed_endpoints,86891
sfd,wire_length_um,354084
sfd_eco,bench_cycles_per_tile,2048
sfd_eco,cell_area_um2,9655.9
sfd_eco,core_area_um2,33872.3
sfd_eco,die_area_um2,34721.4
sfd_eco,excepted_endpoints,166
sfd_eco,exceptions,8
sfd_eco,hold_slack_ns,0.006298
sfd_eco,max_delays_ns,0.943
sfd_eco,period_ns,0.943
sfd_eco,power_mw,156.714
sfd_eco,setup_slack_ns,0.008699
sfd_eco,synth_cells,42544
sfd_eco,timed_endpoints,86891
sfd_eco,wire_length_um,370439
sfd_fast,bench_cycles_per_tile,2048
sfd_fast,cell_area_um2,10665.3
sfd_fast,core_area_um2,33872.3
sfd_fast,die_area_um2,34721.4
sfd_fast,excepted_endpoints,166
sfd_fast,exceptions,8
sfd_fast,hold_slack_ns,0.006947
sfd_fast,max_delays_ns,0.833
sfd_fast,period_ns,0.833
sfd_fast,power_mw,186.091
sfd_fast,setup_slack_ns,0.05039
sfd_fast,synth_cells,49990
sfd_fast,timed_endpoints,93592
sfd_fast,wire_length_um,396656
sfd_fast_eco,bench_cycles_per_tile,2048
sfd_fast_eco,cell_area_um2,10665.3
sfd_fast_eco,core_area_um2,33872.3
sfd_fast_eco,die_area_um2,34721.4
sfd_fast_eco,excepted_endpoints,166
sfd_fast_eco,exceptions,8
sfd_fast_eco,hold_slack_ns,0.006117
sfd_fast_eco,max_delays_ns,0.833
sfd_fast_eco,period_ns,0.833
sfd_fast_eco,power_mw,186.091
sfd_fast_eco,setup_slack_ns,0.05039
sfd_fast_eco,synth_cells,49915
sfd_fast_eco,timed_endpoints,93596
sfd_fast_eco,wire_length_um,396838
sfd_sq,bench_cycles_per_tile,2048
sfd_sq,cell_area_um2,9638.84
sfd_sq,core_area_um2,33609.9
sfd_sq,die_area_um2,34406.5
sfd_sq,excepted_endpoints,166
sfd_sq,exceptions,8
sfd_sq,hold_slack_ns,0.007646
sfd_sq,max_delays_ns,0.943
sfd_sq,period_ns,0.943
sfd_sq,power_mw,156.275
sfd_sq,setup_slack_ns,0.016177
sfd_sq,synth_cells,42544
sfd_sq,timed_endpoints,86897
sfd_sq,wire_length_um,358027
sfd_wide,bench_cycles_per_tile,2048
sfd_wide,cell_area_um2,9531.62
sfd_wide,core_area_um2,33872.3
sfd_wide,die_area_um2,34721.4
sfd_wide,excepted_endpoints,166
sfd_wide,exceptions,8
sfd_wide,hold_slack_ns,0.008673
sfd_wide,max_delays_ns,0.943
sfd_wide,period_ns,0.943
sfd_wide,power_mw,144.226
sfd_wide,setup_slack_ns,0.015244
sfd_wide,synth_cells,42144
sfd_wide,timed_endpoints,86890
sfd_wide,wire_length_um,354391
sfd_wide_eco,bench_cycles_per_tile,2048
sfd_wide_eco,cell_area_um2,9550.5
sfd_wide_eco,core_area_um2,33872.3
sfd_wide_eco,die_area_um2,34721.4
sfd_wide_eco,excepted_endpoints,166
sfd_wide_eco,exceptions,8
sfd_wide_eco,hold_slack_ns,0.008396
sfd_wide_eco,max_delays_ns,0.943
sfd_wide_eco,period_ns,0.943
sfd_wide_eco,power_mw,144.667
sfd_wide_eco,setup_slack_ns,0.011582
sfd_wide_eco,synth_cells,42144
sfd_wide_eco,timed_endpoints,86890
sfd_wide_eco,wire_length_um,371054
