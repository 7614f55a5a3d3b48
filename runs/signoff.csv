name,figure,value
capture_aligner,bench_row_cycles,5120
capture_aligner,cell_area_um2,9207.93
capture_aligner,core_area_um2,65481.8
capture_aligner,die_area_um2,67742.7
capture_aligner,excepted_endpoints,2318
capture_aligner,exceptions,26
capture_aligner,hold_slack_ns,0.00574
capture_aligner,max_delays_ns,2.294
capture_aligner,period_ns,0.947
capture_aligner,power_mw,35.4574
capture_aligner,setup_slack_ns,0.11813
capture_aligner,synth_cells,52692
capture_aligner,timed_endpoints,85543
capture_aligner,wire_length_um,454397
