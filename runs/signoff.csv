name,figure,value
pmsc_slice,bench_ingress_gbps,54.4
pmsc_slice,bench_stream_gbps,54.4
pmsc_slice,cell_area_um2,3686.9
pmsc_slice,core_area_um2,9451.34
pmsc_slice,die_area_um2,9885.24
pmsc_slice,excepted_endpoints,0
pmsc_slice,exceptions,5
pmsc_slice,hold_slack_ns,0.009297
pmsc_slice,period_ns,1.176
pmsc_slice,power_mw,11.6011
pmsc_slice,setup_slack_ns,0.048071
pmsc_slice,synth_cells,21037
pmsc_slice,timed_endpoints,36868
pmsc_slice,wire_length_um,191667
pmsc_top,bench_ingress_gbps,54.4
pmsc_top,bench_stream_gbps,54.4
pmsc_top,cell_area_um2,3134.22
pmsc_top,core_area_um2,54590.7
pmsc_top,die_area_um2,55632.7
pmsc_top,excepted_endpoints,10888
pmsc_top,exceptions,59
pmsc_top,hold_slack_ns,0.013264
pmsc_top,max_delays_ns,3.528
pmsc_top,period_ns,1.176
pmsc_top,power_mw,65.8879
pmsc_top,setup_slack_ns,0.089423
pmsc_top,synth_cells,14459
pmsc_top,timed_endpoints,43017
pmsc_top,wire_length_um,383174
