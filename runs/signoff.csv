name,figure,value
kaimai_txs,bench_grant_rate_pct,100
kaimai_txs,bench_link_load_pct,100
kaimai_txs,cell_area_um2,5487.23
kaimai_txs,core_area_um2,16742.1
kaimai_txs,die_area_um2,17907.6
kaimai_txs,excepted_endpoints,12366
kaimai_txs,exceptions,14
kaimai_txs,hold_slack_ns,0.004236
kaimai_txs,max_delays_ns,17.4565
kaimai_txs,period_ns,1.17647
kaimai_txs,power_mw,41.4359
kaimai_txs,setup_slack_ns,0.158108
kaimai_txs,synth_cells,21508
kaimai_txs,timed_endpoints,51818
kaimai_txs,wire_length_um,319500
kaimai_txs_1ghz,bench_grant_rate_pct,100
kaimai_txs_1ghz,bench_link_load_pct,100
kaimai_txs_1ghz,cell_area_um2,5487.23
kaimai_txs_1ghz,core_area_um2,16742.1
kaimai_txs_1ghz,die_area_um2,17907.6
kaimai_txs_1ghz,excepted_endpoints,12366
kaimai_txs_1ghz,exceptions,14
kaimai_txs_1ghz,hold_slack_ns,0.004236
kaimai_txs_1ghz,max_delays_ns,17.28
kaimai_txs_1ghz,period_ns,1
kaimai_txs_1ghz,power_mw,45.6131
kaimai_txs_1ghz,setup_slack_ns,0.04948
kaimai_txs_1ghz,synth_cells,21508
kaimai_txs_1ghz,timed_endpoints,51818
kaimai_txs_1ghz,wire_length_um,319500
kaimai_txs_compact,bench_grant_rate_pct,100
kaimai_txs_compact,bench_link_load_pct,100
kaimai_txs_compact,cell_area_um2,5427.94
kaimai_txs_compact,core_area_um2,14480.9
kaimai_txs_compact,die_area_um2,15551.6
kaimai_txs_compact,excepted_endpoints,12366
kaimai_txs_compact,exceptions,14
kaimai_txs_compact,hold_slack_ns,0.002575
kaimai_txs_compact,max_delays_ns,17.4565
kaimai_txs_compact,period_ns,1.17647
kaimai_txs_compact,power_mw,41.114
kaimai_txs_compact,setup_slack_ns,0.145601
kaimai_txs_compact,synth_cells,21508
kaimai_txs_compact,timed_endpoints,51818
kaimai_txs_compact,wire_length_um,289080
kaimai_txs_compact_1ghz,bench_grant_rate_pct,100
kaimai_txs_compact_1ghz,bench_link_load_pct,100
kaimai_txs_compact_1ghz,cell_area_um2,5427.94
kaimai_txs_compact_1ghz,core_area_um2,14480.9
kaimai_txs_compact_1ghz,die_area_um2,15551.6
kaimai_txs_compact_1ghz,excepted_endpoints,12366
kaimai_txs_compact_1ghz,exceptions,14
kaimai_txs_compact_1ghz,hold_slack_ns,0.002575
kaimai_txs_compact_1ghz,max_delays_ns,17.28
kaimai_txs_compact_1ghz,period_ns,1
kaimai_txs_compact_1ghz,power_mw,45.2525
kaimai_txs_compact_1ghz,setup_slack_ns,0.06891
kaimai_txs_compact_1ghz,synth_cells,21508
kaimai_txs_compact_1ghz,timed_endpoints,51818
kaimai_txs_compact_1ghz,wire_length_um,289080
kaimai_txs_compact_flits,bench_grant_rate_pct,100
kaimai_txs_compact_flits,bench_link_load_pct,100
kaimai_txs_compact_flits,cell_area_um2,5419.94
kaimai_txs_compact_flits,core_area_um2,14480.9
kaimai_txs_compact_flits,die_area_um2,15551.6
kaimai_txs_compact_flits,excepted_endpoints,12364
kaimai_txs_compact_flits,exceptions,14
kaimai_txs_compact_flits,hold_slack_ns,0.003373
kaimai_txs_compact_flits,max_delays_ns,17.4565
kaimai_txs_compact_flits,period_ns,1.17647
kaimai_txs_compact_flits,power_mw,41.005
kaimai_txs_compact_flits,setup_slack_ns,0.158023
kaimai_txs_compact_flits,synth_cells,21487
kaimai_txs_compact_flits,timed_endpoints,51800
kaimai_txs_compact_flits,wire_length_um,299102
kaimai_txs_compact_flits_1ghz,bench_grant_rate_pct,100
kaimai_txs_compact_flits_1ghz,bench_link_load_pct,100
kaimai_txs_compact_flits_1ghz,cell_area_um2,5419.94
kaimai_txs_compact_flits_1ghz,core_area_um2,14480.9
kaimai_txs_compact_flits_1ghz,die_area_um2,15551.6
kaimai_txs_compact_flits_1ghz,excepted_endpoints,12364
kaimai_txs_compact_flits_1ghz,exceptions,14
kaimai_txs_compact_flits_1ghz,hold_slack_ns,0.003373
kaimai_txs_compact_flits_1ghz,max_delays_ns,17.28
kaimai_txs_compact_flits_1ghz,period_ns,1
kaimai_txs_compact_flits_1ghz,power_mw,45.1486
kaimai_txs_compact_flits_1ghz,setup_slack_ns,0.06654
kaimai_txs_compact_flits_1ghz,synth_cells,21487
kaimai_txs_compact_flits_1ghz,timed_endpoints,51800
kaimai_txs_compact_flits_1ghz,wire_length_um,299102
kaimai_txs_eco,bench_grant_rate_pct,100
kaimai_txs_eco,bench_link_load_pct,100
kaimai_txs_eco,cell_area_um2,5329.51
kaimai_txs_eco,core_area_um2,16742.1
kaimai_txs_eco,die_area_um2,17907.6
kaimai_txs_eco,excepted_endpoints,12294
kaimai_txs_eco,exceptions,14
kaimai_txs_eco,hold_slack_ns,0.002887
kaimai_txs_eco,max_delays_ns,17.4565
kaimai_txs_eco,period_ns,1.17647
kaimai_txs_eco,power_mw,41.1612
kaimai_txs_eco,setup_slack_ns,0.159525
kaimai_txs_eco,synth_cells,20723
kaimai_txs_eco,timed_endpoints,51466
kaimai_txs_eco,wire_length_um,296723
kaimai_txs_flits,bench_grant_rate_pct,100
kaimai_txs_flits,bench_link_load_pct,100
kaimai_txs_flits,cell_area_um2,5461.3
kaimai_txs_flits,core_area_um2,16742.1
kaimai_txs_flits,die_area_um2,17907.6
kaimai_txs_flits,excepted_endpoints,12364
kaimai_txs_flits,exceptions,14
kaimai_txs_flits,hold_slack_ns,0.003599
kaimai_txs_flits,max_delays_ns,17.4565
kaimai_txs_flits,period_ns,1.17647
kaimai_txs_flits,power_mw,41.138
kaimai_txs_flits,setup_slack_ns,0.16031
kaimai_txs_flits,synth_cells,21487
kaimai_txs_flits,timed_endpoints,51800
kaimai_txs_flits,wire_length_um,318699
kaimai_txs_flits_1ghz,bench_grant_rate_pct,100
kaimai_txs_flits_1ghz,bench_link_load_pct,100
kaimai_txs_flits_1ghz,cell_area_um2,5461.3
kaimai_txs_flits_1ghz,core_area_um2,16742.1
kaimai_txs_flits_1ghz,die_area_um2,17907.6
kaimai_txs_flits_1ghz,excepted_endpoints,12364
kaimai_txs_flits_1ghz,exceptions,14
kaimai_txs_flits_1ghz,hold_slack_ns,0.003599
kaimai_txs_flits_1ghz,max_delays_ns,17.28
kaimai_txs_flits_1ghz,period_ns,1
kaimai_txs_flits_1ghz,power_mw,45.2698
kaimai_txs_flits_1ghz,setup_slack_ns,0.035931
kaimai_txs_flits_1ghz,synth_cells,21487
kaimai_txs_flits_1ghz,timed_endpoints,51800
kaimai_txs_flits_1ghz,wire_length_um,318699
kaimai_txs_ram256,bench_grant_rate_pct,100
kaimai_txs_ram256,bench_link_load_pct,100
kaimai_txs_ram256,cell_area_um2,5434.87
kaimai_txs_ram256,core_area_um2,14480.9
kaimai_txs_ram256,die_area_um2,15551.6
kaimai_txs_ram256,excepted_endpoints,12366
kaimai_txs_ram256,exceptions,14
kaimai_txs_ram256,hold_slack_ns,0.002784
kaimai_txs_ram256,max_delays_ns,17.4565
kaimai_txs_ram256,period_ns,1.17647
kaimai_txs_ram256,power_mw,38.7528
kaimai_txs_ram256,setup_slack_ns,0.157915
kaimai_txs_ram256,synth_cells,21547
kaimai_txs_ram256,timed_endpoints,51798
kaimai_txs_ram256,wire_length_um,278309
kaimai_txs_ram256_1ghz,bench_grant_rate_pct,100
kaimai_txs_ram256_1ghz,bench_link_load_pct,100
kaimai_txs_ram256_1ghz,cell_area_um2,5434.87
kaimai_txs_ram256_1ghz,core_area_um2,14480.9
kaimai_txs_ram256_1ghz,die_area_um2,15551.6
kaimai_txs_ram256_1ghz,excepted_endpoints,12366
kaimai_txs_ram256_1ghz,exceptions,14
kaimai_txs_ram256_1ghz,hold_slack_ns,0.002784
kaimai_txs_ram256_1ghz,max_delays_ns,17.28
kaimai_txs_ram256_1ghz,period_ns,1
kaimai_txs_ram256_1ghz,power_mw,42.5287
kaimai_txs_ram256_1ghz,setup_slack_ns,0.031696
kaimai_txs_ram256_1ghz,synth_cells,21547
kaimai_txs_ram256_1ghz,timed_endpoints,51798
kaimai_txs_ram256_1ghz,wire_length_um,278309
kaimai_txs_ram256_flits,bench_grant_rate_pct,100
kaimai_txs_ram256_flits,bench_link_load_pct,100
kaimai_txs_ram256_flits,cell_area_um2,5434.42
kaimai_txs_ram256_flits,core_area_um2,14480.9
kaimai_txs_ram256_flits,die_area_um2,15551.6
kaimai_txs_ram256_flits,excepted_endpoints,12364
kaimai_txs_ram256_flits,exceptions,14
kaimai_txs_ram256_flits,hold_slack_ns,0.003072
kaimai_txs_ram256_flits,max_delays_ns,17.4565
kaimai_txs_ram256_flits,period_ns,1.17647
kaimai_txs_ram256_flits,power_mw,38.4969
kaimai_txs_ram256_flits,setup_slack_ns,0.159317
kaimai_txs_ram256_flits,synth_cells,21516
kaimai_txs_ram256_flits,timed_endpoints,51780
kaimai_txs_ram256_flits,wire_length_um,287556
kaimai_txs_ram256_flits_1ghz,bench_grant_rate_pct,100
kaimai_txs_ram256_flits_1ghz,bench_link_load_pct,100
kaimai_txs_ram256_flits_1ghz,cell_area_um2,5434.42
kaimai_txs_ram256_flits_1ghz,core_area_um2,14480.9
kaimai_txs_ram256_flits_1ghz,die_area_um2,15551.6
kaimai_txs_ram256_flits_1ghz,excepted_endpoints,12364
kaimai_txs_ram256_flits_1ghz,exceptions,14
kaimai_txs_ram256_flits_1ghz,hold_slack_ns,0.003072
kaimai_txs_ram256_flits_1ghz,max_delays_ns,17.28
kaimai_txs_ram256_flits_1ghz,period_ns,1
kaimai_txs_ram256_flits_1ghz,power_mw,42.2301
kaimai_txs_ram256_flits_1ghz,setup_slack_ns,0.021341
kaimai_txs_ram256_flits_1ghz,synth_cells,21516
kaimai_txs_ram256_flits_1ghz,timed_endpoints,51780
kaimai_txs_ram256_flits_1ghz,wire_length_um,287556
