name,figure,value
sandspit_yc,bench_buffer_peak,1
sandspit_yc,bench_dropped_samples,0
sandspit_yc,bench_idle_cycles,20654
sandspit_yc,bench_input_load_pct,61.68
sandspit_yc,bench_workload_cycles,88337
sandspit_yc,cell_area_um2,1.24729e+06
sandspit_yc,core_area_um2,3.97259e+06
sandspit_yc,die_area_um2,4.04261e+06
sandspit_yc,excepted_endpoints,0
sandspit_yc,exceptions,2
sandspit_yc,hold_slack_ns,0.047191
sandspit_yc,period_ns,8.7
sandspit_yc,power_mw,40.9615
sandspit_yc,setup_slack_ns,0.461312
sandspit_yc,synth_cells,43741
sandspit_yc,timed_endpoints,74082
sandspit_yc,wire_length_um,5.27264e+06
