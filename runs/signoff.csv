name,figure,value
gemv_engine,bench_busy_end_ns,6707.67
gemv_engine,bench_busy_start_ns,735.696
gemv_engine,bench_idle_end_ns,1186.55
gemv_engine,bench_idle_start_ns,824.391
gemv_engine,bench_stream_bits_per_weight,4
gemv_engine,bench_stream_wait_cycles,266
gemv_engine,bench_weights_per_cycle,63.9
gemv_engine,cell_area_um2,7468.68
gemv_engine,core_area_um2,150623
gemv_engine,die_area_um2,150995
gemv_engine,excepted_endpoints,13833
gemv_engine,exceptions,16
gemv_engine,hold_slack_ns,0.002071
gemv_engine,max_delays_ns,0.714
gemv_engine,period_ns,0.714
gemv_engine,power_mw,345.379
gemv_engine,setup_slack_ns,0.007334
gemv_engine,synth_cells,25591
gemv_engine,timed_endpoints,48013
gemv_engine,wire_length_um,649312
gemv_engine_eco,bench_busy_end_ns,6707.67
gemv_engine_eco,bench_busy_start_ns,735.696
gemv_engine_eco,bench_idle_end_ns,1186.55
gemv_engine_eco,bench_idle_start_ns,824.391
gemv_engine_eco,bench_stream_bits_per_weight,4
gemv_engine_eco,bench_stream_wait_cycles,266
gemv_engine_eco,bench_weights_per_cycle,63.9
gemv_engine_eco,cell_area_um2,7583.9
gemv_engine_eco,core_area_um2,150623
gemv_engine_eco,die_area_um2,150995
gemv_engine_eco,excepted_endpoints,13827
gemv_engine_eco,exceptions,16
gemv_engine_eco,hold_slack_ns,0.000943
gemv_engine_eco,max_delays_ns,0.714
gemv_engine_eco,period_ns,0.714
gemv_engine_eco,power_mw,345.754
gemv_engine_eco,setup_slack_ns,0.024007
gemv_engine_eco,synth_cells,25635
gemv_engine_eco,timed_endpoints,47995
gemv_engine_eco,wire_length_um,660741
gemv_engine_revb,bench_busy_end_ns,6707.67
gemv_engine_revb,bench_busy_start_ns,735.696
gemv_engine_revb,bench_idle_end_ns,1186.55
gemv_engine_revb,bench_idle_start_ns,824.391
gemv_engine_revb,bench_stream_bits_per_weight,4
gemv_engine_revb,bench_stream_wait_cycles,266
gemv_engine_revb,bench_weights_per_cycle,63.9
gemv_engine_revb,cell_area_um2,7444.23
gemv_engine_revb,core_area_um2,142679
gemv_engine_revb,die_area_um2,143032
gemv_engine_revb,excepted_endpoints,13833
gemv_engine_revb,exceptions,16
gemv_engine_revb,hold_slack_ns,0.002009
gemv_engine_revb,max_delays_ns,0.714
gemv_engine_revb,period_ns,0.714
gemv_engine_revb,power_mw,345.359
gemv_engine_revb,setup_slack_ns,0.027459
gemv_engine_revb,synth_cells,25591
gemv_engine_revb,timed_endpoints,48013
gemv_engine_revb,wire_length_um,631637
gemv_engine_revb_eco,bench_busy_end_ns,6707.67
gemv_engine_revb_eco,bench_busy_start_ns,735.696
gemv_engine_revb_eco,bench_idle_end_ns,1186.55
gemv_engine_revb_eco,bench_idle_start_ns,824.391
gemv_engine_revb_eco,bench_stream_bits_per_weight,4
gemv_engine_revb_eco,bench_stream_wait_cycles,266
gemv_engine_revb_eco,bench_weights_per_cycle,63.9
gemv_engine_revb_eco,cell_area_um2,7459.04
gemv_engine_revb_eco,core_area_um2,142679
gemv_engine_revb_eco,die_area_um2,143032
gemv_engine_revb_eco,excepted_endpoints,13827
gemv_engine_revb_eco,exceptions,16
gemv_engine_revb_eco,hold_slack_ns,0.002262
gemv_engine_revb_eco,max_delays_ns,0.714
gemv_engine_revb_eco,period_ns,0.714
gemv_engine_revb_eco,power_mw,345.684
gemv_engine_revb_eco,setup_slack_ns,0.017403
gemv_engine_revb_eco,synth_cells,25635
gemv_engine_revb_eco,timed_endpoints,47995
gemv_engine_revb_eco,wire_length_um,631623
gemv_slice,bench_busy_end_ns,6707.67
gemv_slice,bench_busy_start_ns,735.696
gemv_slice,bench_idle_end_ns,1186.55
gemv_slice,bench_idle_start_ns,824.391
gemv_slice,bench_stream_bits_per_weight,4
gemv_slice,bench_stream_wait_cycles,266
gemv_slice,bench_weights_per_cycle,63.9
gemv_slice,cell_area_um2,12227
gemv_slice,core_area_um2,27513.2
gemv_slice,die_area_um2,27614.1
gemv_slice,excepted_endpoints,19259
gemv_slice,exceptions,4
gemv_slice,hold_slack_ns,0.004607
gemv_slice,period_ns,0.714
gemv_slice,power_mw,73.2614
gemv_slice,setup_slack_ns,0.004131
gemv_slice,synth_cells,60310
gemv_slice,timed_endpoints,61375
gemv_slice,wire_length_um,554982
gemv_slice_revb,bench_busy_end_ns,6707.67
gemv_slice_revb,bench_busy_start_ns,735.696
gemv_slice_revb,bench_idle_end_ns,1186.55
gemv_slice_revb,bench_idle_start_ns,824.391
gemv_slice_revb,bench_stream_bits_per_weight,4
gemv_slice_revb,bench_stream_wait_cycles,266
gemv_slice_revb,bench_weights_per_cycle,63.9
gemv_slice_revb,cell_area_um2,12228.5
gemv_slice_revb,core_area_um2,26198.1
gemv_slice_revb,die_area_um2,26297.8
gemv_slice_revb,excepted_endpoints,19259
gemv_slice_revb,exceptions,4
gemv_slice_revb,hold_slack_ns,0.003747
gemv_slice_revb,period_ns,0.714
gemv_slice_revb,power_mw,73.8103
gemv_slice_revb,setup_slack_ns,0.003517
gemv_slice_revb,synth_cells,60310
gemv_slice_revb,timed_endpoints,61375
gemv_slice_revb,wire_length_um,551936
