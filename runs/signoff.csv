name,figure,value
alc_cluster,bench_fir_cycles,1920
alc_cluster,bench_fir_outputs,240
alc_cluster,bench_power_from_ns,3832
alc_cluster,bench_power_to_ns,20345
alc_cluster,bench_vliw_cycles,1920
alc_cluster,bench_vliw_words,1920
alc_cluster,cell_area_um2,526481
alc_cluster,core_area_um2,1.23442e+06
alc_cluster,die_area_um2,1.30262e+06
alc_cluster,excepted_endpoints,11584
alc_cluster,exceptions,12
alc_cluster,fir_cycles_per_output,8
alc_cluster,hold_slack_ns,0.061187
alc_cluster,max_delays_ns,47.5
alc_cluster,period_ns,7.5
alc_cluster,power_mw,22.981
alc_cluster,setup_slack_ns,0.870419
alc_cluster,synth_cells,18487
alc_cluster,timed_endpoints,33429
alc_cluster,vliw_words_per_cycle,1
alc_cluster,wire_length_um,1.44168e+06
alc_cluster_compact,bench_fir_cycles,1920
alc_cluster_compact,bench_fir_outputs,240
alc_cluster_compact,bench_power_from_ns,3856
alc_cluster_compact,bench_power_to_ns,17617
alc_cluster_compact,bench_vliw_cycles,1920
alc_cluster_compact,bench_vliw_words,1920
alc_cluster_compact,cell_area_um2,547597
alc_cluster_compact,core_area_um2,1.00689e+06
alc_cluster_compact,die_area_um2,1.06861e+06
alc_cluster_compact,die_aspect,1.29841
alc_cluster_compact,excepted_endpoints,11626
alc_cluster_compact,exceptions,12
alc_cluster_compact,fir_cycles_per_output,8
alc_cluster_compact,hold_slack_ns,0.063731
alc_cluster_compact,max_delays_ns,46.25
alc_cluster_compact,period_ns,6.25
alc_cluster_compact,power_mw,23.0657
alc_cluster_compact,setup_slack_ns,0.219692
alc_cluster_compact,synth_cells,20162
alc_cluster_compact,timed_endpoints,33463
alc_cluster_compact,vliw_words_per_cycle,1
alc_cluster_compact,wire_length_um,1.39895e+06
alc_cluster_compact_fill,bench_fir_cycles,1920
alc_cluster_compact_fill,bench_fir_outputs,240
alc_cluster_compact_fill,bench_power_from_ns,3856
alc_cluster_compact_fill,bench_power_to_ns,17617
alc_cluster_compact_fill,bench_vliw_cycles,1920
alc_cluster_compact_fill,bench_vliw_words,1920
alc_cluster_compact_fill,cell_area_um2,547597
alc_cluster_compact_fill,core_area_um2,1.00689e+06
alc_cluster_compact_fill,die_area_um2,1.06861e+06
alc_cluster_compact_fill,die_aspect,1.29841
alc_cluster_compact_fill,excepted_endpoints,11626
alc_cluster_compact_fill,exceptions,12
alc_cluster_compact_fill,fir_cycles_per_output,8
alc_cluster_compact_fill,hold_slack_ns,0.063731
alc_cluster_compact_fill,max_delays_ns,46.25
alc_cluster_compact_fill,period_ns,6.25
alc_cluster_compact_fill,power_mw,23.0657
alc_cluster_compact_fill,setup_slack_ns,0.219692
alc_cluster_compact_fill,synth_cells,20162
alc_cluster_compact_fill,timed_endpoints,33463
alc_cluster_compact_fill,vliw_words_per_cycle,1
alc_cluster_compact_fill,wire_length_um,1.39895e+06
alc_cluster_dense,bench_fir_cycles,1920
alc_cluster_dense,bench_fir_outputs,240
alc_cluster_dense,bench_power_from_ns,3832
alc_cluster_dense,bench_power_to_ns,20345
alc_cluster_dense,bench_vliw_cycles,1920
alc_cluster_dense,bench_vliw_words,1920
alc_cluster_dense,cell_area_um2,522261
alc_cluster_dense,core_area_um2,1.06112e+06
alc_cluster_dense,die_area_um2,1.12443e+06
alc_cluster_dense,excepted_endpoints,11594
alc_cluster_dense,exceptions,12
alc_cluster_dense,fir_cycles_per_output,8
alc_cluster_dense,hold_slack_ns,0.088944
alc_cluster_dense,max_delays_ns,47.5
alc_cluster_dense,period_ns,7.5
alc_cluster_dense,power_mw,22.8242
alc_cluster_dense,setup_slack_ns,1.22692
alc_cluster_dense,synth_cells,18494
alc_cluster_dense,timed_endpoints,33430
alc_cluster_dense,vliw_words_per_cycle,1
alc_cluster_dense,wire_length_um,1.42731e+06
alc_cluster_eco1,bench_fir_cycles,1920
alc_cluster_eco1,bench_fir_outputs,240
alc_cluster_eco1,bench_power_from_ns,3832
alc_cluster_eco1,bench_power_to_ns,20345
alc_cluster_eco1,bench_vliw_cycles,1920
alc_cluster_eco1,bench_vliw_words,1920
alc_cluster_eco1,cell_area_um2,526481
alc_cluster_eco1,core_area_um2,1.23442e+06
alc_cluster_eco1,die_area_um2,1.30262e+06
alc_cluster_eco1,excepted_endpoints,11592
alc_cluster_eco1,exceptions,12
alc_cluster_eco1,fir_cycles_per_output,8
alc_cluster_eco1,hold_slack_ns,0.061187
alc_cluster_eco1,max_delays_ns,47.5
alc_cluster_eco1,period_ns,7.5
alc_cluster_eco1,power_mw,22.981
alc_cluster_eco1,setup_slack_ns,0.870419
alc_cluster_eco1,synth_cells,18494
alc_cluster_eco1,timed_endpoints,33429
alc_cluster_eco1,vliw_words_per_cycle,1
alc_cluster_eco1,wire_length_um,1.44168e+06
alc_cluster_eco2,bench_fir_cycles,1920
alc_cluster_eco2,bench_fir_outputs,240
alc_cluster_eco2,bench_power_from_ns,3856
alc_cluster_eco2,bench_power_to_ns,17617
alc_cluster_eco2,bench_vliw_cycles,1920
alc_cluster_eco2,bench_vliw_words,1920
alc_cluster_eco2,cell_area_um2,543781
alc_cluster_eco2,core_area_um2,1.00689e+06
alc_cluster_eco2,die_area_um2,1.06861e+06
alc_cluster_eco2,die_aspect,1.29841
alc_cluster_eco2,excepted_endpoints,11640
alc_cluster_eco2,exceptions,12
alc_cluster_eco2,fir_cycles_per_output,8
alc_cluster_eco2,hold_slack_ns,0.081655
alc_cluster_eco2,max_delays_ns,46.25
alc_cluster_eco2,period_ns,6.25
alc_cluster_eco2,power_mw,22.8893
alc_cluster_eco2,setup_slack_ns,0.264184
alc_cluster_eco2,synth_cells,20161
alc_cluster_eco2,timed_endpoints,33484
alc_cluster_eco2,vliw_words_per_cycle,1
alc_cluster_eco2,wire_length_um,1.35858e+06
alc_cluster_eco3,bench_fir_cycles,1920
alc_cluster_eco3,bench_fir_outputs,240
alc_cluster_eco3,bench_power_from_ns,3856
alc_cluster_eco3,bench_power_to_ns,17617
alc_cluster_eco3,bench_vliw_cycles,1920
alc_cluster_eco3,bench_vliw_words,1920
alc_cluster_eco3,cell_area_um2,551710
alc_cluster_eco3,core_area_um2,1.00689e+06
alc_cluster_eco3,die_area_um2,1.06861e+06
alc_cluster_eco3,die_aspect,1.29841
alc_cluster_eco3,excepted_endpoints,11911
alc_cluster_eco3,exceptions,13
alc_cluster_eco3,fir_cycles_per_output,8
alc_cluster_eco3,hold_slack_ns,0.061766
alc_cluster_eco3,max_delays_ns,46.25
alc_cluster_eco3,period_ns,6.25
alc_cluster_eco3,power_mw,23.212
alc_cluster_eco3,setup_slack_ns,0.243834
alc_cluster_eco3,synth_cells,20302
alc_cluster_eco3,timed_endpoints,33494
alc_cluster_eco3,vliw_words_per_cycle,1
alc_cluster_eco3,wire_length_um,1.41432e+06
alc_cluster_eco4,bench_fir_cycles,1920
alc_cluster_eco4,bench_fir_outputs,240
alc_cluster_eco4,bench_power_from_ns,3856
alc_cluster_eco4,bench_power_to_ns,17617
alc_cluster_eco4,bench_vliw_cycles,1920
alc_cluster_eco4,bench_vliw_words,1920
alc_cluster_eco4,cell_area_um2,547100
alc_cluster_eco4,core_area_um2,1.00689e+06
alc_cluster_eco4,die_area_um2,1.06861e+06
alc_cluster_eco4,die_aspect,1.29841
alc_cluster_eco4,excepted_endpoints,11915
alc_cluster_eco4,exceptions,13
alc_cluster_eco4,fir_cycles_per_output,8
alc_cluster_eco4,hold_slack_ns,0.070959
alc_cluster_eco4,max_delays_ns,46.25
alc_cluster_eco4,period_ns,6.25
alc_cluster_eco4,power_mw,22.9661
alc_cluster_eco4,setup_slack_ns,0.325371
alc_cluster_eco4,synth_cells,20347
alc_cluster_eco4,timed_endpoints,33502
alc_cluster_eco4,vliw_words_per_cycle,1
alc_cluster_eco4,wire_length_um,1.37328e+06
alc_cluster_fast,bench_fir_cycles,1920
alc_cluster_fast,bench_fir_outputs,240
alc_cluster_fast,bench_power_from_ns,3856
alc_cluster_fast,bench_power_to_ns,17617
alc_cluster_fast,bench_vliw_cycles,1920
alc_cluster_fast,bench_vliw_words,1920
alc_cluster_fast,cell_area_um2,549640
alc_cluster_fast,core_area_um2,1.06112e+06
alc_cluster_fast,die_area_um2,1.12443e+06
alc_cluster_fast,excepted_endpoints,11626
alc_cluster_fast,exceptions,12
alc_cluster_fast,fir_cycles_per_output,8
alc_cluster_fast,hold_slack_ns,0.083747
alc_cluster_fast,max_delays_ns,46.25
alc_cluster_fast,period_ns,6.25
alc_cluster_fast,power_mw,23.5199
alc_cluster_fast,setup_slack_ns,0.354202
alc_cluster_fast,synth_cells,20162
alc_cluster_fast,timed_endpoints,33463
alc_cluster_fast,vliw_words_per_cycle,1
alc_cluster_fast,wire_length_um,1.49753e+06
alc_cluster_fast_b,bench_fir_cycles,1920
alc_cluster_fast_b,bench_fir_outputs,240
alc_cluster_fast_b,bench_power_from_ns,3856
alc_cluster_fast_b,bench_power_to_ns,17617
alc_cluster_fast_b,bench_vliw_cycles,1920
alc_cluster_fast_b,bench_vliw_words,1920
alc_cluster_fast_b,cell_area_um2,546613
alc_cluster_fast_b,core_area_um2,1.06112e+06
alc_cluster_fast_b,die_area_um2,1.12443e+06
alc_cluster_fast_b,excepted_endpoints,11626
alc_cluster_fast_b,exceptions,12
alc_cluster_fast_b,fir_cycles_per_output,8
alc_cluster_fast_b,hold_slack_ns,0.061312
alc_cluster_fast_b,max_delays_ns,46.25
alc_cluster_fast_b,period_ns,6.25
alc_cluster_fast_b,power_mw,23.7389
alc_cluster_fast_b,setup_slack_ns,0.311223
alc_cluster_fast_b,synth_cells,20162
alc_cluster_fast_b,timed_endpoints,33463
alc_cluster_fast_b,vliw_words_per_cycle,1
alc_cluster_fast_b,wire_length_um,1.43149e+06
alc_cluster_lp,bench_fir_cycles,1920
alc_cluster_lp,bench_fir_outputs,240
alc_cluster_lp,bench_power_from_ns,3832
alc_cluster_lp,bench_power_to_ns,20345
alc_cluster_lp,bench_vliw_cycles,1920
alc_cluster_lp,bench_vliw_words,1920
alc_cluster_lp,cell_area_um2,534310
alc_cluster_lp,core_area_um2,1.06112e+06
alc_cluster_lp,die_area_um2,1.12443e+06
alc_cluster_lp,excepted_endpoints,11626
alc_cluster_lp,exceptions,12
alc_cluster_lp,fir_cycles_per_output,8
alc_cluster_lp,hold_slack_ns,0.079705
alc_cluster_lp,max_delays_ns,47.5
alc_cluster_lp,period_ns,7.5
alc_cluster_lp,power_mw,18.8776
alc_cluster_lp,setup_slack_ns,0.913478
alc_cluster_lp,synth_cells,20191
alc_cluster_lp,timed_endpoints,33463
alc_cluster_lp,vliw_words_per_cycle,1
alc_cluster_lp,wire_length_um,1.41412e+06
alc_cluster_sp512,bench_fir_cycles,1920
alc_cluster_sp512,bench_fir_outputs,240
alc_cluster_sp512,bench_power_from_ns,3997
alc_cluster_sp512,bench_power_to_ns,20510
alc_cluster_sp512,bench_sp_bank_halfwords,1024
alc_cluster_sp512,bench_sp_fir_cycles,1920
alc_cluster_sp512,bench_sp_fir_outputs,240
alc_cluster_sp512,bench_vliw_cycles,1920
alc_cluster_sp512,bench_vliw_words,1920
alc_cluster_sp512,cell_area_um2,536139
alc_cluster_sp512,core_area_um2,1.17315e+06
alc_cluster_sp512,die_area_um2,1.23967e+06
alc_cluster_sp512,excepted_endpoints,11670
alc_cluster_sp512,exceptions,12
alc_cluster_sp512,fir_cycles_per_output,8
alc_cluster_sp512,hold_slack_ns,0.105363
alc_cluster_sp512,max_delays_ns,47.5
alc_cluster_sp512,period_ns,7.5
alc_cluster_sp512,power_mw,19.8554
alc_cluster_sp512,scratchpad_halfwords_per_bank,1024
alc_cluster_sp512,setup_slack_ns,0.360457
alc_cluster_sp512,synth_cells,20220
alc_cluster_sp512,timed_endpoints,33551
alc_cluster_sp512,vliw_words_per_cycle,1
alc_cluster_sp512,wire_length_um,1.3338e+06
alc_cluster_tall,bench_fir_cycles,1920
alc_cluster_tall,bench_fir_outputs,240
alc_cluster_tall,bench_power_from_ns,3856
alc_cluster_tall,bench_power_to_ns,17617
alc_cluster_tall,bench_vliw_cycles,1920
alc_cluster_tall,bench_vliw_words,1920
alc_cluster_tall,cell_area_um2,547931
alc_cluster_tall,core_area_um2,1.06086e+06
alc_cluster_tall,die_area_um2,1.12406e+06
alc_cluster_tall,die_aspect,1.30165
alc_cluster_tall,excepted_endpoints,11626
alc_cluster_tall,exceptions,12
alc_cluster_tall,fir_cycles_per_output,8
alc_cluster_tall,hold_slack_ns,0.087782
alc_cluster_tall,max_delays_ns,46.25
alc_cluster_tall,period_ns,6.25
alc_cluster_tall,power_mw,23.3852
alc_cluster_tall,setup_slack_ns,0.37434
alc_cluster_tall,synth_cells,20162
alc_cluster_tall,timed_endpoints,33463
alc_cluster_tall,vliw_words_per_cycle,1
alc_cluster_tall,wire_length_um,1.36853e+06
