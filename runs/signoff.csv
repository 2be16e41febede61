name,figure,value
trigger_aligner,bench_cycles,9806
trigger_aligner,bench_samples_per_cycle,8
trigger_aligner,cell_area_um2,6127.62
trigger_aligner,core_area_um2,24485.1
trigger_aligner,die_area_um2,25352.9
trigger_aligner,excepted_endpoints,4604
trigger_aligner,exceptions,14
trigger_aligner,hold_slack_ns,0.00701
trigger_aligner,max_delays_ns,0.889
trigger_aligner,period_ns,0.889
trigger_aligner,power_mw,74.8908
trigger_aligner,setup_slack_ns,0.033015
trigger_aligner,synth_cells,31913
trigger_aligner,timed_endpoints,40270
trigger_aligner,wire_length_um,318872
trigger_aligner-1200mhz,bench_cycles,9845
trigger_aligner-1200mhz,bench_samples_per_cycle,8
trigger_aligner-1200mhz,cell_area_um2,6202.22
trigger_aligner-1200mhz,core_area_um2,24485.1
trigger_aligner-1200mhz,die_area_um2,25352.9
trigger_aligner-1200mhz,excepted_endpoints,4668
trigger_aligner-1200mhz,exceptions,14
trigger_aligner-1200mhz,hold_slack_ns,0.003985
trigger_aligner-1200mhz,max_delays_ns,0.833
trigger_aligner-1200mhz,period_ns,0.833
trigger_aligner-1200mhz,power_mw,77.0854
trigger_aligner-1200mhz,setup_slack_ns,0.040634
trigger_aligner-1200mhz,synth_cells,32113
trigger_aligner-1200mhz,timed_endpoints,40660
trigger_aligner-1200mhz,wire_length_um,318551
trigger_aligner-compact,bench_cycles,9819
trigger_aligner-compact,bench_samples_per_cycle,8
trigger_aligner-compact,cell_area_um2,6260.08
trigger_aligner-compact,core_area_um2,19466.7
trigger_aligner-compact,die_area_um2,20241.2
trigger_aligner-compact,excepted_endpoints,4668
trigger_aligner-compact,exceptions,14
trigger_aligner-compact,hold_slack_ns,0.006558
trigger_aligner-compact,max_delays_ns,0.889
trigger_aligner-compact,period_ns,0.889
trigger_aligner-compact,power_mw,74.7687
trigger_aligner-compact,setup_slack_ns,0.029783
trigger_aligner-compact,synth_cells,31966
trigger_aligner-compact,timed_endpoints,40660
trigger_aligner-compact,wire_length_um,296093
trigger_aligner-deep,bench_cycles,9819
trigger_aligner-deep,bench_samples_per_cycle,8
trigger_aligner-deep,cell_area_um2,6502.84
trigger_aligner-deep,core_area_um2,37996.6
trigger_aligner-deep,die_area_um2,39076.3
trigger_aligner-deep,excepted_endpoints,4680
trigger_aligner-deep,exceptions,14
trigger_aligner-deep,hold_slack_ns,0.006567
trigger_aligner-deep,max_delays_ns,0.889
trigger_aligner-deep,period_ns,0.889
trigger_aligner-deep,power_mw,73.2277
trigger_aligner-deep,setup_slack_ns,0.02028
trigger_aligner-deep,synth_cells,33484
trigger_aligner-deep,timed_endpoints,42710
trigger_aligner-deep,wire_length_um,377943
trigger_aligner-deep-compact,bench_cycles,9819
trigger_aligner-deep-compact,bench_samples_per_cycle,8
trigger_aligner-deep-compact,cell_area_um2,6421.35
trigger_aligner-deep-compact,core_area_um2,30290
trigger_aligner-deep-compact,die_area_um2,31254.9
trigger_aligner-deep-compact,excepted_endpoints,4680
trigger_aligner-deep-compact,exceptions,14
trigger_aligner-deep-compact,hold_slack_ns,0.003765
trigger_aligner-deep-compact,max_delays_ns,0.889
trigger_aligner-deep-compact,period_ns,0.889
trigger_aligner-deep-compact,power_mw,73.0459
trigger_aligner-deep-compact,setup_slack_ns,0.020075
trigger_aligner-deep-compact,synth_cells,33484
trigger_aligner-deep-compact,timed_endpoints,42710
trigger_aligner-deep-compact,wire_length_um,346338
trigger_aligner-holdoff,bench_cycles,9819
trigger_aligner-holdoff,bench_samples_per_cycle,8
trigger_aligner-holdoff,cell_area_um2,6185.13
trigger_aligner-holdoff,core_area_um2,24485.1
trigger_aligner-holdoff,die_area_um2,25352.9
trigger_aligner-holdoff,excepted_endpoints,4668
trigger_aligner-holdoff,exceptions,14
trigger_aligner-holdoff,hold_slack_ns,0.007216
trigger_aligner-holdoff,max_delays_ns,0.889
trigger_aligner-holdoff,period_ns,0.889
trigger_aligner-holdoff,power_mw,74.9933
trigger_aligner-holdoff,setup_slack_ns,0.032899
trigger_aligner-holdoff,synth_cells,31966
trigger_aligner-holdoff,timed_endpoints,40660
trigger_aligner-holdoff,wire_length_um,323387
trigger_aligner-inhibit,bench_cycles,9819
trigger_aligner-inhibit,bench_samples_per_cycle,8
trigger_aligner-inhibit,cell_area_um2,6260.08
trigger_aligner-inhibit,core_area_um2,19466.7
trigger_aligner-inhibit,die_area_um2,20241.2
trigger_aligner-inhibit,excepted_endpoints,4672
trigger_aligner-inhibit,exceptions,14
trigger_aligner-inhibit,hold_slack_ns,0.006629
trigger_aligner-inhibit,max_delays_ns,0.889
trigger_aligner-inhibit,period_ns,0.889
trigger_aligner-inhibit,power_mw,74.7681
trigger_aligner-inhibit,setup_slack_ns,0.029783
trigger_aligner-inhibit,synth_cells,32248
trigger_aligner-inhibit,timed_endpoints,40680
trigger_aligner-inhibit,wire_length_um,296424
trigger_aligner-lowpower,bench_cycles,9819
trigger_aligner-lowpower,bench_samples_per_cycle,8
trigger_aligner-lowpower,cell_area_um2,6262.42
trigger_aligner-lowpower,core_area_um2,19466.7
trigger_aligner-lowpower,die_area_um2,20241.2
trigger_aligner-lowpower,excepted_endpoints,4672
trigger_aligner-lowpower,exceptions,14
trigger_aligner-lowpower,hold_slack_ns,0.006896
trigger_aligner-lowpower,max_delays_ns,0.889
trigger_aligner-lowpower,period_ns,0.889
trigger_aligner-lowpower,power_mw,72.3405
trigger_aligner-lowpower,setup_slack_ns,0.030527
trigger_aligner-lowpower,synth_cells,32917
trigger_aligner-lowpower,timed_endpoints,41562
trigger_aligner-lowpower,wire_length_um,307923
