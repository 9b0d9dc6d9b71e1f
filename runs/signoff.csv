name,figure,value
mariestad_nms,bench_anchors_per_kcycle,2000
mariestad_nms,bench_heap_insert_cycles,14.02
mariestad_nms,bench_suppress_end_ns,331299
mariestad_nms,bench_suppress_start_ns,24790
mariestad_nms,cell_area_um2,13686.2
mariestad_nms,core_area_um2,42093.4
mariestad_nms,die_area_um2,42997.2
mariestad_nms,excepted_endpoints,812
mariestad_nms,exceptions,20
mariestad_nms,hold_slack_ns,0.003002
mariestad_nms,max_delays_ns,11
mariestad_nms,period_ns,1
mariestad_nms,power_mw,84.4609
mariestad_nms,setup_slack_ns,0.009105
mariestad_nms,synth_cells,93432
mariestad_nms,timed_endpoints,55540
mariestad_nms,wire_length_um,760412
