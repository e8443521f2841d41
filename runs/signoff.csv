name,figure,value
ddm_demux,bench_candidate_interval,288
ddm_demux,bench_idle_latency,342
ddm_demux,cell_area_um2,19029.8
ddm_demux,core_area_um2,103853
ddm_demux,die_area_um2,106334
ddm_demux,excepted_endpoints,1240
ddm_demux,exceptions,32
ddm_demux,hold_slack_ns,0.008242
ddm_demux,max_delays_ns,10.6667
ddm_demux,period_ns,0.6667
ddm_demux,power_mw,190.892
ddm_demux,setup_slack_ns,0.016837
ddm_demux,synth_cells,97145
ddm_demux,timed_endpoints,109002
ddm_demux,wire_length_um,1.36401e+06
ddm_demux_1600,bench_candidate_interval,288
ddm_demux_1600,bench_idle_latency,342
ddm_demux_1600,cell_area_um2,19321.9
ddm_demux_1600,core_area_um2,103853
ddm_demux_1600,die_area_um2,106334
ddm_demux_1600,excepted_endpoints,1240
ddm_demux_1600,exceptions,32
ddm_demux_1600,hold_slack_ns,0.008211
ddm_demux_1600,max_delays_ns,10.625
ddm_demux_1600,period_ns,0.625
ddm_demux_1600,power_mw,204.289
ddm_demux_1600,setup_slack_ns,0.003516
ddm_demux_1600,synth_cells,96904
ddm_demux_1600,timed_endpoints,109002
ddm_demux_1600,wire_length_um,1.43989e+06
ddm_demux_compact,bench_candidate_interval,288
ddm_demux_compact,bench_idle_latency,342
ddm_demux_compact,cell_area_um2,19223.6
ddm_demux_compact,core_area_um2,87340
ddm_demux_compact,die_area_um2,89616.8
ddm_demux_compact,die_aspect,2
ddm_demux_compact,excepted_endpoints,1240
ddm_demux_compact,exceptions,32
ddm_demux_compact,hold_slack_ns,0.007827
ddm_demux_compact,max_delays_ns,10.6667
ddm_demux_compact,period_ns,0.6667
ddm_demux_compact,power_mw,191.738
ddm_demux_compact,setup_slack_ns,0.023632
ddm_demux_compact,synth_cells,96246
ddm_demux_compact,timed_endpoints,109002
ddm_demux_compact,wire_length_um,1.35427e+06
ddm_demux_eco1,bench_candidate_interval,288
ddm_demux_eco1,bench_idle_latency,342
ddm_demux_eco1,cell_area_um2,19033.7
ddm_demux_eco1,core_area_um2,103853
ddm_demux_eco1,die_area_um2,106334
ddm_demux_eco1,excepted_endpoints,1240
ddm_demux_eco1,exceptions,32
ddm_demux_eco1,hold_slack_ns,0.008242
ddm_demux_eco1,max_delays_ns,10.6667
ddm_demux_eco1,period_ns,0.6667
ddm_demux_eco1,power_mw,190.891
ddm_demux_eco1,setup_slack_ns,0.016837
ddm_demux_eco1,synth_cells,96246
ddm_demux_eco1,timed_endpoints,109002
ddm_demux_eco1,wire_length_um,1.36419e+06
ddm_demux_eco2,bench_candidate_interval,288
ddm_demux_eco2,bench_idle_latency,342
ddm_demux_eco2,cell_area_um2,19502.6
ddm_demux_eco2,core_area_um2,87340
ddm_demux_eco2,die_area_um2,89616.8
ddm_demux_eco2,die_aspect,2
ddm_demux_eco2,excepted_endpoints,1242
ddm_demux_eco2,exceptions,34
ddm_demux_eco2,hold_slack_ns,0.003037
ddm_demux_eco2,max_delays_ns,10.6667
ddm_demux_eco2,period_ns,0.6667
ddm_demux_eco2,power_mw,193.927
ddm_demux_eco2,setup_slack_ns,0.006723
ddm_demux_eco2,synth_cells,95286
ddm_demux_eco2,timed_endpoints,109582
ddm_demux_eco2,wire_length_um,1.368e+06
ddm_demux_eco3,bench_candidate_interval,288
ddm_demux_eco3,bench_idle_latency,342
ddm_demux_eco3,cell_area_um2,19456
ddm_demux_eco3,core_area_um2,87340
ddm_demux_eco3,die_area_um2,89616.8
ddm_demux_eco3,die_aspect,2
ddm_demux_eco3,excepted_endpoints,1242
ddm_demux_eco3,exceptions,34
ddm_demux_eco3,hold_slack_ns,0.008856
ddm_demux_eco3,max_delays_ns,10.6667
ddm_demux_eco3,period_ns,0.6667
ddm_demux_eco3,power_mw,193.391
ddm_demux_eco3,setup_slack_ns,0.007547
ddm_demux_eco3,synth_cells,94276
ddm_demux_eco3,timed_endpoints,107484
ddm_demux_eco3,wire_length_um,1.35845e+06
ddm_demux_spares,bench_candidate_interval,288
ddm_demux_spares,bench_idle_latency,342
ddm_demux_spares,cell_area_um2,19502.6
ddm_demux_spares,core_area_um2,87340
ddm_demux_spares,die_area_um2,89616.8
ddm_demux_spares,die_aspect,2
ddm_demux_spares,excepted_endpoints,1240
ddm_demux_spares,exceptions,32
ddm_demux_spares,hold_slack_ns,0.003037
ddm_demux_spares,max_delays_ns,10.6667
ddm_demux_spares,period_ns,0.6667
ddm_demux_spares,power_mw,193.926
ddm_demux_spares,setup_slack_ns,0.008648
ddm_demux_spares,synth_cells,96246
ddm_demux_spares,timed_endpoints,109576
ddm_demux_spares,wire_length_um,1.36659e+06
