name,figure,value
pmsc_slice,bench_ingress_gbps,54.4
pmsc_slice,bench_stream_gbps,54.4
pmsc_slice,cell_area_um2,3559.98
pmsc_slice,core_area_um2,9451.34
pmsc_slice,die_area_um2,9885.24
pmsc_slice,excepted_endpoints,0
pmsc_slice,exceptions,5
pmsc_slice,hold_slack_ns,0.007387
pmsc_slice,period_ns,1.176
pmsc_slice,power_mw,21.5444
pmsc_slice,setup_slack_ns,0.047278
pmsc_slice,synth_cells,21725
pmsc_slice,timed_endpoints,36672
pmsc_slice,wire_length_um,175736
pmsc_top,bench_ingress_gbps,54.4
pmsc_top,bench_stream_gbps,54.4
pmsc_top,cell_area_um2,2979.92
pmsc_top,core_area_um2,55794.2
pmsc_top,die_area_um2,56847.4
pmsc_top,excepted_endpoints,10751
pmsc_top,exceptions,59
pmsc_top,hold_slack_ns,0.010742
pmsc_top,max_delays_ns,3.528
pmsc_top,period_ns,1.176
pmsc_top,power_mw,109.042
pmsc_top,setup_slack_ns,0.05191
pmsc_top,synth_cells,14314
pmsc_top,timed_endpoints,46642
pmsc_top,wire_length_um,392211
