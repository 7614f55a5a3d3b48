name,figure,value
capture_aligner,bench_row_cycles,5120
capture_aligner,bench_workload_end_ns,150002
capture_aligner,cell_area_um2,9394.99
capture_aligner,core_area_um2,65481.8
capture_aligner,die_area_um2,67742.7
capture_aligner,excepted_endpoints,2326
capture_aligner,exceptions,26
capture_aligner,hold_slack_ns,0.00315
capture_aligner,max_delays_ns,2.294
capture_aligner,period_ns,0.947
capture_aligner,power_mw,35.534
capture_aligner,setup_slack_ns,0.069388
capture_aligner,synth_cells,54386
capture_aligner,timed_endpoints,86644
capture_aligner,wire_length_um,465881
