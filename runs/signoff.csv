name,figure,value
atvd_channel,bench_cycles_per_sample,4
atvd_channel,cell_area_um2,572870
atvd_channel,core_area_um2,1.19648e+06
atvd_channel,die_area_um2,1.22116e+06
atvd_channel,excepted_endpoints,4868
atvd_channel,exceptions,8
atvd_channel,hold_slack_ns,0.151606
atvd_channel,max_delays_ns,14.284
atvd_channel,multicycles,3
atvd_channel,period_ns,7.142
atvd_channel,power_mw,24.1827
atvd_channel,setup_slack_ns,0.21288
atvd_channel,synth_cells,31194
atvd_channel,timed_endpoints,26384
atvd_channel,wire_length_um,1.44628e+06
atvd_channel_agc,bench_cycles_per_sample,4
atvd_channel_agc,cell_area_um2,645810
atvd_channel_agc,core_area_um2,1.31698e+06
atvd_channel_agc,die_area_um2,1.34206e+06
atvd_channel_agc,excepted_endpoints,4718
atvd_channel_agc,exceptions,8
atvd_channel_agc,hold_slack_ns,0.094875
atvd_channel_agc,max_delays_ns,15.384
atvd_channel_agc,multicycles,3
atvd_channel_agc,period_ns,7.692
atvd_channel_agc,power_mw,36.4042
atvd_channel_agc,setup_slack_ns,0.195733
atvd_channel_agc,synth_cells,35358
atvd_channel_agc,timed_endpoints,30028
atvd_channel_agc,wire_length_um,1.59386e+06
atvd_channel_noise,bench_cycles_per_sample,4
atvd_channel_noise,cell_area_um2,649105
atvd_channel_noise,core_area_um2,1.31698e+06
atvd_channel_noise,die_area_um2,1.34206e+06
atvd_channel_noise,excepted_endpoints,4876
atvd_channel_noise,exceptions,12
atvd_channel_noise,hold_slack_ns,0.13924
atvd_channel_noise,max_delays_ns,15.384
atvd_channel_noise,multicycles,3
atvd_channel_noise,period_ns,7.692
atvd_channel_noise,power_mw,26.6244
atvd_channel_noise,setup_slack_ns,0.332063
atvd_channel_noise,synth_cells,34385
atvd_channel_noise,timed_endpoints,30335
atvd_channel_noise,wire_length_um,1.66014e+06
mapocho_atvd,bench_correlator_cycles,21223
mapocho_atvd,bench_cycles_per_sample,4
mapocho_atvd,cell_area_um2,466352
mapocho_atvd,core_area_um2,6.05268e+06
mapocho_atvd,die_area_um2,6.368e+06
mapocho_atvd,excepted_endpoints,5828
mapocho_atvd,exceptions,16
mapocho_atvd,hold_slack_ns,0.14051
mapocho_atvd,max_delays_ns,41.426
mapocho_atvd,multicycles,3
mapocho_atvd,period_ns,7.142
mapocho_atvd,power_mw,107.036
mapocho_atvd,setup_slack_ns,0.723865
mapocho_atvd,synth_cells,18852
mapocho_atvd,timed_endpoints,22604
mapocho_atvd,wire_length_um,2.11084e+06
mapocho_atvd_agc,bench_correlator_cycles,20199
mapocho_atvd_agc,bench_cycles_per_sample,4
mapocho_atvd_agc,cell_area_um2,473020
mapocho_atvd_agc,core_area_um2,6.67374e+06
mapocho_atvd_agc,die_area_um2,6.9993e+06
mapocho_atvd_agc,excepted_endpoints,5812
mapocho_atvd_agc,exceptions,16
mapocho_atvd_agc,hold_slack_ns,0.093359
mapocho_atvd_agc,max_delays_ns,43.076
mapocho_atvd_agc,multicycles,3
mapocho_atvd_agc,period_ns,7.692
mapocho_atvd_agc,power_mw,164.425
mapocho_atvd_agc,setup_slack_ns,0.617105
mapocho_atvd_agc,synth_cells,19228
mapocho_atvd_agc,timed_endpoints,22546
mapocho_atvd_agc,wire_length_um,2.83312e+06
mapocho_atvd_noise,bench_correlator_cycles,20199
mapocho_atvd_noise,bench_cycles_per_sample,4
mapocho_atvd_noise,cell_area_um2,471238
mapocho_atvd_noise,core_area_um2,6.67374e+06
mapocho_atvd_noise,die_area_um2,6.9993e+06
mapocho_atvd_noise,excepted_endpoints,5828
mapocho_atvd_noise,exceptions,16
mapocho_atvd_noise,hold_slack_ns,0.13506
mapocho_atvd_noise,max_delays_ns,43.076
mapocho_atvd_noise,multicycles,3
mapocho_atvd_noise,period_ns,7.692
mapocho_atvd_noise,power_mw,115.779
mapocho_atvd_noise,setup_slack_ns,0.529005
mapocho_atvd_noise,synth_cells,19151
mapocho_atvd_noise,timed_endpoints,22604
mapocho_atvd_noise,wire_length_um,2.25395e+06
