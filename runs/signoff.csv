name,figure,value
capture_aligner,bench_row_cycles,5120
capture_aligner,cell_area_um2,9327.02
capture_aligner,core_area_um2,65481.8
capture_aligner,die_area_um2,67742.7
capture_aligner,excepted_endpoints,2326
capture_aligner,exceptions,26
capture_aligner,hold_slack_ns,0.006073
capture_aligner,max_delays_ns,2.294
capture_aligner,period_ns,0.947
capture_aligner,power_mw,35.6522
capture_aligner,setup_slack_ns,0.061072
capture_aligner,synth_cells,54109
capture_aligner,timed_endpoints,86740
capture_aligner,wire_length_um,468130
