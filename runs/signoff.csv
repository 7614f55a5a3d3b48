name,figure,value
capture_aligner,bench_row_cycles,5120
capture_aligner,cell_area_um2,10362.2
capture_aligner,core_area_um2,67470.3
capture_aligner,die_area_um2,69765.1
capture_aligner,excepted_endpoints,2310
capture_aligner,exceptions,26
capture_aligner,hold_slack_ns,0.001311
capture_aligner,max_delays_ns,2.294
capture_aligner,period_ns,0.947
capture_aligner,power_mw,46.6515
capture_aligner,setup_slack_ns,0.031296
capture_aligner,synth_cells,60298
capture_aligner,timed_endpoints,83211
capture_aligner,wire_length_um,513235
