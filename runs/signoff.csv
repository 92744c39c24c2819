name,figure,value
nvmc,bench_cycles,6414
nvmc,bench_read_cycles,2047
nvmc,bench_read_latency,9
nvmc,bench_read_lines,2048
nvmc,bench_stream_end_ns,18389.9
nvmc,bench_stream_page_cycles,12304
nvmc,bench_stream_start_ns,591.3
nvmc,bench_write_cycles,10238
nvmc,bench_write_engines,2
nvmc,bench_write_lines,512
nvmc,cell_area_um2,1.09764e+06
nvmc,core_area_um2,3.88087e+06
nvmc,die_area_um2,3.96654e+06
nvmc,die_aspect,1.19988
nvmc,excepted_endpoints,456
nvmc,exceptions,13
nvmc,hold_slack_ns,0.03381
nvmc,max_delays_ns,8.695
nvmc,period_ns,8.695
nvmc,power_mw,76.5588
nvmc,read_lines_per_cycle,1.00049
nvmc,setup_slack_ns,-0.143758
nvmc,synth_cells,54478
nvmc,timed_endpoints,67972
nvmc,wire_length_um,6.43603e+06
nvmc,write_cycles_per_word,39.9922
