name,figure,value
capture_aligner,bench_row_cycles,5120
capture_aligner,cell_area_um2,9672.21
capture_aligner,core_area_um2,67470.3
capture_aligner,die_area_um2,69765.1
capture_aligner,excepted_endpoints,2314
capture_aligner,exceptions,26
capture_aligner,hold_slack_ns,0.011897
capture_aligner,max_delays_ns,2.294
capture_aligner,period_ns,0.947
capture_aligner,power_mw,46.4902
capture_aligner,setup_slack_ns,0.080455
capture_aligner,synth_cells,60576
capture_aligner,timed_endpoints,83222
capture_aligner,wire_length_um,506715
capture_aligner_eco,bench_row_cycles,5120
capture_aligner_eco,cell_area_um2,9661
capture_aligner_eco,core_area_um2,67470.3
capture_aligner_eco,die_area_um2,69765.1
capture_aligner_eco,excepted_endpoints,2314
capture_aligner_eco,exceptions,26
capture_aligner_eco,hold_slack_ns,0.011897
capture_aligner_eco,max_delays_ns,2.294
capture_aligner_eco,period_ns,0.947
capture_aligner_eco,power_mw,46.4567
capture_aligner_eco,setup_slack_ns,0.081267
capture_aligner_eco,synth_cells,60381
capture_aligner_eco,timed_endpoints,83078
capture_aligner_eco,wire_length_um,506898
