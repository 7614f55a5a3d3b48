set ocv_derate 0.05
set macro_derate 0.10
