name,figure,value
atvd_channel,bench_cycles_per_sample,4
atvd_channel,cell_area_um2,644489
atvd_channel,core_area_um2,1.31698e+06
atvd_channel,die_area_um2,1.34206e+06
atvd_channel,excepted_endpoints,4706
atvd_channel,exceptions,8
atvd_channel,hold_slack_ns,0.14766
atvd_channel,max_delays_ns,15.384
atvd_channel,multicycles,3
atvd_channel,period_ns,7.692
atvd_channel,power_mw,36.1586
atvd_channel,setup_slack_ns,0.34759
atvd_channel,synth_cells,35188
atvd_channel,timed_endpoints,29986
atvd_channel,wire_length_um,1.55314e+06
mapocho_atvd,bench_correlator_cycles,20199
mapocho_atvd,bench_cycles_per_sample,4
mapocho_atvd,cell_area_um2,473020
mapocho_atvd,core_area_um2,6.67374e+06
mapocho_atvd,die_area_um2,6.9993e+06
mapocho_atvd,excepted_endpoints,5812
mapocho_atvd,exceptions,16
mapocho_atvd,hold_slack_ns,0.093359
mapocho_atvd,max_delays_ns,43.076
mapocho_atvd,multicycles,3
mapocho_atvd,period_ns,7.692
mapocho_atvd,power_mw,163.437
mapocho_atvd,setup_slack_ns,0.616875
mapocho_atvd,synth_cells,19228
mapocho_atvd,timed_endpoints,22546
mapocho_atvd,wire_length_um,2.83312e+06
