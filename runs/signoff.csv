name,figure,value
capture_aligner,bench_row_cycles,5120
capture_aligner,cell_area_um2,9183.1
capture_aligner,core_area_um2,65481.8
capture_aligner,die_area_um2,67742.7
capture_aligner,excepted_endpoints,2322
capture_aligner,exceptions,26
capture_aligner,hold_slack_ns,0.005797
capture_aligner,max_delays_ns,2.294
capture_aligner,period_ns,0.947
capture_aligner,power_mw,35.5468
capture_aligner,setup_slack_ns,0.084936
capture_aligner,synth_cells,52419
capture_aligner,timed_endpoints,85393
capture_aligner,wire_length_um,458519
