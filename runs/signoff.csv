name,figure,value
hsr_part,bench_drain_cycles,32
hsr_part,bench_pt_latency,6
hsr_part,bench_tile_cycles,208
hsr_part,cell_area_um2,109676
hsr_part,core_area_um2,192019
hsr_part,die_area_um2,201779
hsr_part,excepted_endpoints,0
hsr_part,exceptions,4
hsr_part,hold_slack_ns,0.119167
hsr_part,period_ns,12
hsr_part,power_mw,7.44254
hsr_part,setup_slack_ns,0.806989
hsr_part,synth_cells,6378
hsr_part,timed_endpoints,10417
hsr_part,wire_length_um,382883
hsr_part_100mhz,bench_drain_cycles,32
hsr_part_100mhz,bench_pt_latency,6
hsr_part_100mhz,bench_signature_checks,36
hsr_part_100mhz,bench_tile_cycles,208
hsr_part_100mhz,cell_area_um2,110714
hsr_part_100mhz,core_area_um2,200067
hsr_part_100mhz,die_area_um2,210026
hsr_part_100mhz,excepted_endpoints,0
hsr_part_100mhz,exceptions,4
hsr_part_100mhz,hold_slack_ns,0.096993
hsr_part_100mhz,period_ns,10
hsr_part_100mhz,power_mw,9.54748
hsr_part_100mhz,setup_slack_ns,0.27802
hsr_part_100mhz,synth_cells,6954
hsr_part_100mhz,timed_endpoints,9981
hsr_part_100mhz,wire_length_um,403189
hsr_part_100mhz_compact,bench_drain_cycles,32
hsr_part_100mhz_compact,bench_lock_checks,46
hsr_part_100mhz_compact,bench_pt_latency,6
hsr_part_100mhz_compact,bench_signature_checks,36
hsr_part_100mhz_compact,bench_tile_cycles,208
hsr_part_100mhz_compact,cell_area_um2,111487
hsr_part_100mhz_compact,core_area_um2,199630
hsr_part_100mhz_compact,die_area_um2,209545
hsr_part_100mhz_compact,excepted_endpoints,0
hsr_part_100mhz_compact,exceptions,4
hsr_part_100mhz_compact,hold_slack_ns,0.068177
hsr_part_100mhz_compact,period_ns,10
hsr_part_100mhz_compact,power_mw,9.54409
hsr_part_100mhz_compact,setup_slack_ns,0.119561
hsr_part_100mhz_compact,synth_cells,6954
hsr_part_100mhz_compact,timed_endpoints,9981
hsr_part_100mhz_compact,wire_length_um,392845
hsr_part_100mhz_lp,bench_drain_cycles,32
hsr_part_100mhz_lp,bench_lock_checks,46
hsr_part_100mhz_lp,bench_pt_latency,6
hsr_part_100mhz_lp,bench_signature_checks,36
hsr_part_100mhz_lp,bench_tile_cycles,208
hsr_part_100mhz_lp,cell_area_um2,110714
hsr_part_100mhz_lp,core_area_um2,200067
hsr_part_100mhz_lp,die_area_um2,210026
hsr_part_100mhz_lp,excepted_endpoints,0
hsr_part_100mhz_lp,exceptions,4
hsr_part_100mhz_lp,hold_slack_ns,0.096993
hsr_part_100mhz_lp,period_ns,10
hsr_part_100mhz_lp,power_mw,9.54748
hsr_part_100mhz_lp,setup_slack_ns,0.27802
hsr_part_100mhz_lp,synth_cells,6954
hsr_part_100mhz_lp,timed_endpoints,9981
hsr_part_100mhz_lp,wire_length_um,403189
hsr_top,bench_drain_cycles,32
hsr_top,bench_pt_latency,6
hsr_top,bench_tile_cycles,208
hsr_top,cell_area_um2,133830
hsr_top,core_area_um2,2.57146e+06
hsr_top,die_area_um2,2.60871e+06
hsr_top,excepted_endpoints,300
hsr_top,exceptions,13
hsr_top,hold_slack_ns,0.049379
hsr_top,max_delays_ns,12
hsr_top,period_ns,12
hsr_top,power_mw,88.1464
hsr_top,setup_slack_ns,0.200362
hsr_top,synth_cells,5296
hsr_top,timed_endpoints,14856
hsr_top,wire_length_um,1.24042e+06
hsr_top_100mhz,bench_drain_cycles,32
hsr_top_100mhz,bench_pt_latency,6
hsr_top_100mhz,bench_signature_checks,36
hsr_top_100mhz,bench_tile_cycles,208
hsr_top_100mhz,cell_area_um2,181953
hsr_top_100mhz,core_area_um2,2.63634e+06
hsr_top_100mhz,die_area_um2,2.67412e+06
hsr_top_100mhz,excepted_endpoints,272
hsr_top_100mhz,exceptions,13
hsr_top_100mhz,hold_slack_ns,0.041181
hsr_top_100mhz,max_delays_ns,10
hsr_top_100mhz,period_ns,10
hsr_top_100mhz,power_mw,113.052
hsr_top_100mhz,setup_slack_ns,0.184695
hsr_top_100mhz,synth_cells,6899
hsr_top_100mhz,timed_endpoints,17289
hsr_top_100mhz,wire_length_um,1.54036e+06
hsr_top_100mhz_compact,bench_drain_cycles,32
hsr_top_100mhz_compact,bench_lock_checks,46
hsr_top_100mhz_compact,bench_pt_latency,6
hsr_top_100mhz_compact,bench_signature_checks,36
hsr_top_100mhz_compact,bench_tile_cycles,208
hsr_top_100mhz_compact,cell_area_um2,176399
hsr_top_100mhz_compact,core_area_um2,2.41055e+06
hsr_top_100mhz_compact,die_area_um2,2.4465e+06
hsr_top_100mhz_compact,excepted_endpoints,284
hsr_top_100mhz_compact,exceptions,13
hsr_top_100mhz_compact,hold_slack_ns,0.020261
hsr_top_100mhz_compact,max_delays_ns,10
hsr_top_100mhz_compact,period_ns,10
hsr_top_100mhz_compact,power_mw,112.636
hsr_top_100mhz_compact,setup_slack_ns,0.286026
hsr_top_100mhz_compact,synth_cells,6865
hsr_top_100mhz_compact,timed_endpoints,17302
hsr_top_100mhz_compact,top_logic_power_mw,20.6299
hsr_top_100mhz_compact,wire_length_um,1.46891e+06
hsr_top_100mhz_eco2,bench_drain_cycles,32
hsr_top_100mhz_eco2,bench_lock_checks,46
hsr_top_100mhz_eco2,bench_pt_latency,6
hsr_top_100mhz_eco2,bench_signature_checks,36
hsr_top_100mhz_eco2,bench_tile_cycles,208
hsr_top_100mhz_eco2,cell_area_um2,181953
hsr_top_100mhz_eco2,core_area_um2,2.63634e+06
hsr_top_100mhz_eco2,die_area_um2,2.67412e+06
hsr_top_100mhz_eco2,excepted_endpoints,276
hsr_top_100mhz_eco2,exceptions,13
hsr_top_100mhz_eco2,hold_slack_ns,0.041181
hsr_top_100mhz_eco2,max_delays_ns,10
hsr_top_100mhz_eco2,period_ns,10
hsr_top_100mhz_eco2,power_mw,113.054
hsr_top_100mhz_eco2,setup_slack_ns,0.182482
hsr_top_100mhz_eco2,synth_cells,6838
hsr_top_100mhz_eco2,timed_endpoints,17292
hsr_top_100mhz_eco2,wire_length_um,1.54125e+06
hsr_top_100mhz_lp,bench_drain_cycles,32
hsr_top_100mhz_lp,bench_lock_checks,46
hsr_top_100mhz_lp,bench_pt_latency,6
hsr_top_100mhz_lp,bench_signature_checks,36
hsr_top_100mhz_lp,bench_tile_cycles,208
hsr_top_100mhz_lp,cell_area_um2,173217
hsr_top_100mhz_lp,core_area_um2,2.63634e+06
hsr_top_100mhz_lp,die_area_um2,2.67412e+06
hsr_top_100mhz_lp,excepted_endpoints,276
hsr_top_100mhz_lp,exceptions,13
hsr_top_100mhz_lp,hold_slack_ns,0.055537
hsr_top_100mhz_lp,max_delays_ns,10
hsr_top_100mhz_lp,period_ns,10
hsr_top_100mhz_lp,power_mw,112.6
hsr_top_100mhz_lp,setup_slack_ns,0.315596
hsr_top_100mhz_lp,synth_cells,6838
hsr_top_100mhz_lp,timed_endpoints,17294
hsr_top_100mhz_lp,top_logic_power_mw,20.5879
hsr_top_100mhz_lp,wire_length_um,1.47855e+06
hsr_top_eco1,bench_drain_cycles,32
hsr_top_eco1,bench_pt_latency,6
hsr_top_eco1,bench_signature_checks,36
hsr_top_eco1,bench_tile_cycles,208
hsr_top_eco1,cell_area_um2,148887
hsr_top_eco1,core_area_um2,2.57146e+06
hsr_top_eco1,die_area_um2,2.60871e+06
hsr_top_eco1,excepted_endpoints,368
hsr_top_eco1,exceptions,13
hsr_top_eco1,hold_slack_ns,0.013026
hsr_top_eco1,max_delays_ns,12
hsr_top_eco1,period_ns,12
hsr_top_eco1,power_mw,88.5489
hsr_top_eco1,setup_slack_ns,0.078876
hsr_top_eco1,synth_cells,6113
hsr_top_eco1,timed_endpoints,15425
hsr_top_eco1,wire_length_um,1.44323e+06
