name,figure,value
hsr_part,bench_drain_cycles,32
hsr_part,bench_pt_latency,6
hsr_part,bench_tile_cycles,208
hsr_part,cell_area_um2,106505
hsr_part,core_area_um2,192019
hsr_part,die_area_um2,201779
hsr_part,excepted_endpoints,0
hsr_part,exceptions,4
hsr_part,hold_slack_ns,0.093829
hsr_part,period_ns,12
hsr_part,power_mw,7.12503
hsr_part,setup_slack_ns,0.582737
hsr_part,synth_cells,6347
hsr_part,timed_endpoints,10417
hsr_part,wire_length_um,382365
hsr_top,bench_drain_cycles,32
hsr_top,bench_pt_latency,6
hsr_top,bench_tile_cycles,208
hsr_top,cell_area_um2,136904
hsr_top,core_area_um2,2.57146e+06
hsr_top,die_area_um2,2.60871e+06
hsr_top,excepted_endpoints,294
hsr_top,exceptions,13
hsr_top,hold_slack_ns,0.055142
hsr_top,max_delays_ns,12
hsr_top,period_ns,12
hsr_top,power_mw,86.7636
hsr_top,setup_slack_ns,0.182096
hsr_top,synth_cells,5267
hsr_top,timed_endpoints,14849
hsr_top,wire_length_um,1.26157e+06
